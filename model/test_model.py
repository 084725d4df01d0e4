"""Self-check of the reference model against exact identities and floating-point math."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sse_model as model  # noqa: E402

# tolerances against floating-point math
BEAT_RELATIVE = 2.0 ** -22       # FP32 rounding of the beat plus window truncation
LOGIT_ABSOLUTE = 2.0 ** -20
X_ABSOLUTE = 2.0 ** -15          # Q.16 floor
X_RELATIVE = 5e-6                # 94548 is log2(e) * 2^16 rounded down by 0.46
EXP2_UNITS = 16                  # units of 2^-19, interpolation error of 2^x
LOG2_UNITS = 4                   # units of 2^-16, interpolation error of log2(1 + f)
LSE_ABSOLUTE = 5e-4              # nats, merge truncation and both tables
P_RELATIVE = 1e-2                # BF16 rounding plus the LSE error

failures = []
counts = [0]


def check(condition, message):
    counts[0] += 1
    if not condition:
        failures.append(message)


def bf16_value(h):
    fields = model.bf16_fields(h)
    if fields is None:
        return 0.0
    sign, exponent, fraction = fields
    return (-1.0 if sign else 1.0) * math.ldexp(128 + fraction, exponent - 134)


def random_element(rng, low=110, high=140):
    return (rng.getrandbits(1) << 15) | (rng.randint(low, high) << 7) | rng.getrandbits(7)


def random_word(rng, count, **limits):
    word = 0
    for k in range(count):
        word |= random_element(rng, **limits) << (16 * k)
    return word


def float_dot(row_word, query_word, count):
    products = []
    for k in range(count):
        products.append(bf16_value((row_word >> (16 * k)) & 0xFFFF)
                        * bf16_value((query_word >> (16 * k)) & 0xFFFF))
    return math.fsum(products), max((abs(p) for p in products), default=0.0)


# Exact identities

def test_tables():
    exp2, log2 = model.tables()
    check(list(model.EXP2_TABLE) == exp2, "exp2 table differs from its formula")
    check(list(model.LOG2_TABLE) == log2, "log2 table differs from its formula")
    check(model.EXP2_TABLE[0] == 524288 and model.EXP2_TABLE[64] == 1048576, "exp2 end points")
    check(model.LOG2_TABLE[0] == 0 and model.LOG2_TABLE[64] == 65536, "log2 end points")

    # A[k] rounds 2^(19 + k/64) exactly: (2A - 1)^64 <= 2^(1280 + k) < (2A + 1)^64
    for k, a in enumerate(model.EXP2_TABLE):
        check((2 * a - 1) ** 64 <= 1 << (1280 + k) < (2 * a + 1) ** 64, "exp2 entry %d" % k)

    # B[k] is far enough from a rounding tie for the double result to be safe
    for k, b in enumerate(model.LOG2_TABLE):
        value = math.log2(1 + k / 64) * 65536
        check(abs(value - b) < 0.5 - 1e-6, "log2 entry %d" % k)


def test_fp32_round():
    check(model.fp32_round(1) == 0x3F800000, "fp32 one")
    check(model.fp32_round(-3, -1) == 0xBFC00000, "fp32 -1.5")
    check(model.fp32_round(0) == 0 and model.fp32_round(0, 99) == 0, "fp32 zero")
    check(model.fp32_round((1 << 24) + 1) == 0x4B800000, "tie to even, down")
    check(model.fp32_round((1 << 24) + 3) == 0x4B800002, "tie to even, up")
    check(model.fp32_round(1, 128) == 0x7F7FFFFF, "overflow saturates")
    check(model.fp32_round(-((1 << 25) - 1), 103) == 0xFF7FFFFF, "rounding into 2^128 saturates")
    check(model.fp32_round(1, -127) == 0, "below 2^-126 flushes")
    check(model.fp32_round(-((1 << 24) - 1), -150) == 0, "negative below 2^-126 flushes to +0")
    check(model.fp32_round((1 << 25) - 1, -151) == 0x00800000, "rounding up to 2^-126 is kept")
    check(model.fp32_add(0x7F7FFFFF, 0x7F7FFFFF) == 0x7F7FFFFF, "sum overflow saturates")
    check(model.fp32_add(0x7F7FFFFF, 0xFF7FFFFF) == 0, "exact cancellation is +0")


def test_bf16_and_beat():
    check(model.bf16_fields(0x7F80) == (0, 254, 127), "+Inf saturates")
    check(model.bf16_fields(0xFFC1) == (1, 254, 127), "NaN saturates")
    check(model.bf16_fields(0x007F) is None, "subnormal is zero")
    check(model.bf16_fields(0x8000) is None, "negative zero")

    # negative lane 40 below the maximum: 16512 >> 8 truncates to 64, not 65
    total, emax = model.beat_sum(0x3F80 | (0xBF81 << 16), 0x3F80 | (0x2B80 << 16))
    check(emax == 254 and total == (16384 << 32) - 64, "truncation before sign")
    check(model.beat_sum(0x0001 | (0x8000 << 16), 0x3F80 | (0x3F80 << 16)) is None, "zero lanes")
    check(model.beat_fp32(0x3F80, 0x3F80) == 0x3F800000, "one times one")


def test_sampler():
    check(model.Sampler(0).state == 0x9E3779B97F4A7C15, "seed zero constant")
    check(model.Sampler(5).state == 5, "non-zero seed loads unchanged")

    # first steps from the constant, worked out bit by bit
    state = model.SEED_DEFAULT
    for expected in (0xDC1B77AE0BF34DAD, 0x64F0EEB9026E6076, 0x7B07CE91E5906136):
        state = model.xorshift_step(state)
        check(state == expected, "xorshift step gives %016X" % state)

    # first draw: i = 440, u = 7031
    slots = [model.slot_entry(slot, 0, (slot + 1) % 512, 0) for slot in range(512)]
    slots[440] = model.slot_entry(440, 0, 3, 7032)
    check(model.Sampler(0).draw(slots) == 440, "u below threshold keeps i")
    slots[440] = model.slot_entry(440, 0, 3, 7031)
    check(model.Sampler(0).draw(slots) == 3, "u at threshold takes the alias")


def test_single_negative():
    x_neg = (5 << 16) + 12345
    negatives = [(7, None, True)] * 127 + [(9, x_neg, False)]

    # positive far below: p = 1 and p - 1 = -1 for the positive's own T
    result = model.softmax_beats(negatives, 7, x_neg - (40 << 16))
    check(result.lse2 == result.log2t, "single negative LSE2 equals log2T")
    check(result.beats[127] == (0, 9 | (0x3F80 << 24)), "single negative p is 1.0")
    check(result.beats[128] == (4, 7 | (0xBF80 << 24)), "positive value is -1.0")
    check(all(beat == (2, 7) for beat in result.beats[:127]), "masked pairs")
    loss = model.fp32_fixed((result.lse2 - result.x_pos) * model.LN2_Q16)
    check(result.beats[129] == (1, model.fp32_fixed(result.lse2 * model.LN2_Q16) | (loss << 32)),
          "summary of a single negative")

    # positive equal to the negative: both near one half
    result = model.softmax_beats(negatives, 7, x_neg)
    check(result.beats[127][1] >> 24 == 0x3F00, "equal terms give p = 0.5")
    check(result.beats[128][1] >> 24 == 0xBF00, "equal terms give p - 1 = -0.5")

    # every draw masked
    result = model.softmax_beats([(7, None, True)] * 128, 7, x_neg)
    check(result.lse2 == x_neg and result.beats[128] == (4, 7), "all masked positive")
    check(result.beats[129] == (1, model.fp32_fixed(x_neg * model.LN2_Q16)), "all masked summary")


def test_loss_sign(rng):
    for trial in range(400):
        exponent = rng.randint(-300, 300)
        gap = rng.choice((0, 1, 3, 7, 11, 14, 17, 20, 30))
        negatives = []
        for _ in range(128):
            masked = rng.randrange(8) == 0
            x = None
            if not masked:
                x = ((exponent - gap - rng.randint(7, 12)) << 16) + rng.getrandbits(16)
            negatives.append((1, x, masked))

        # positive at E + 1/64, the worst point for the two tables
        x_pos = (exponent << 16) + rng.choice((1024, rng.getrandbits(16)))
        result = model.softmax_beats(negatives, 2, x_pos)
        loss = result.beats[129][1] >> 32
        value = (result.beats[128][1] >> 24) & 0xFFFF
        check(loss >> 31 == 0, "negative loss in trial %d" % trial)
        if result.log2t is not None and result.log2t - result.lse2 > -(120 << 16):
            check(value >> 15 == 1 and value & 0x7FFF,
                  "positive value %04X in trial %d" % (value, trial))


# Floating-point comparisons

def test_tables_against_math():
    for t in range(1 << 16):
        exact = 2.0 ** (19 + t / 65536)
        if abs(model.exp2_frac(t) - exact) > EXP2_UNITS:
            check(False, "exp2_frac(%d)" % t)
            break
    for g in range(1 << 16):
        exact = math.log2(1 + g / 65536) * 65536
        if abs(model.log2_frac(g) - exact) > LOG2_UNITS:
            check(False, "log2_frac(%d)" % g)
            break


def test_beats_and_logits(rng):
    for _ in range(2000):
        row = random_word(rng, 8)
        query = random_word(rng, 8)
        exact, largest = float_dot(row, query, 8)
        value = model.fp32_float(model.beat_fp32(row, query))
        tolerance = BEAT_RELATIVE * max(abs(exact), largest) + 1e-37
        check(abs(value - exact) <= tolerance,
              "beat %032X x %032X: %r vs %r" % (row, query, value, exact))

    for _ in range(500):
        row = random_word(rng, 32, low=120, high=130)
        query = random_word(rng, 32, low=120, high=130)
        exact, largest = float_dot(row, query, 32)
        z = model.row_logit(model.row_words_of(row), query)
        check(abs(model.fp32_float(z) - exact) <= LOGIT_ABSOLUTE * max(1.0, largest * 32),
              "logit %r vs %r" % (model.fp32_float(z), exact))

        log2q = rng.randint(-16000, -2000)
        x = model.base2_logit(z, log2q) / 65536
        scaled = model.fp32_float(z) / math.log(2)
        expected = min(max(scaled - log2q / 1024, -512.0), 512.0 - 2.0 ** -16)
        check(abs(x - expected) <= X_ABSOLUTE + X_RELATIVE * abs(scaled),
              "x %r vs %r" % (x, expected))


def test_queries_against_math(rng):
    slots = []
    for slot in range(512):
        slots.append(model.slot_entry(rng.randrange(1, 40), rng.randint(-12000, -6000),
                                      rng.randrange(512), rng.getrandbits(15)))
    rows = [random_word(rng, 8, low=120, high=126) for _ in range(2048)]
    sampler = model.Sampler(rng.getrandbits(64))

    for _ in range(6):
        vector = random_word(rng, 32, low=120, high=126)
        positive = random_word(rng, 32, low=120, high=126)
        query = model.Query(vector, positive, rng.randrange(1, 40), rng.randint(-12000, -6000))
        result = model.run_query(query, slots, rows, sampler)

        # terms in natural-log units from floating-point dot products
        terms = []
        for chosen, masked in zip(result.draws, result.masked):
            if not masked:
                row = 0
                for w in range(4):
                    row |= rows[4 * chosen + w] << (128 * w)
                z, _ = float_dot(row, vector, 32)
                terms.append(z - model.slot_fields(slots[chosen])[1] / 1024 * math.log(2))
        z_pos, _ = float_dot(positive, vector, 32)
        term_pos = z_pos - query.log2q / 1024 * math.log(2)
        lse = math.log(math.fsum(math.exp(t) for t in terms + [term_pos]))

        summary = result.beats[129][1]
        check(abs(model.fp32_float(summary & 0xFFFFFFFF) - lse) <= LSE_ABSOLUTE,
              "LSE %r vs %r" % (model.fp32_float(summary & 0xFFFFFFFF), lse))
        check(abs(model.fp32_float(summary >> 32) - (lse - term_pos)) <= LSE_ABSOLUTE,
              "loss %r vs %r" % (model.fp32_float(summary >> 32), lse - term_pos))

        pairs = [beat for beat, masked in zip(result.beats, result.masked) if not masked]
        for beat, term in zip(pairs, terms):
            p = model.bf16_float((beat[1] >> 24) & 0xFFFF)
            expected = math.exp(term - lse)
            check(abs(p - expected) <= P_RELATIVE * expected + 1e-30, "p %r vs %r" % (p, expected))
        p_pos = model.bf16_float((result.beats[128][1] >> 24) & 0xFFFF)
        expected = -math.fsum(math.exp(t - lse) for t in terms)
        check(abs(p_pos - expected) <= P_RELATIVE * abs(expected),
              "p - 1 %r vs %r" % (p_pos, expected))


def main():
    rng = random.Random(0x5E5E)
    test_tables()
    test_fp32_round()
    test_bf16_and_beat()
    test_sampler()
    test_single_negative()
    test_loss_sign(rng)
    test_tables_against_math()
    test_beats_and_logits(rng)
    test_queries_against_math(rng)

    for message in failures[:20]:
        print("FAIL " + message)
    if failures:
        print("%d of %d checks failed" % (len(failures), counts[0]))
        return 1
    print("%d model checks passed" % counts[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
