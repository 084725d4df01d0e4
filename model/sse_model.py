"""Bit-exact reference model of the Kahawai-SSE arithmetic and sampler."""

import math
import os
import sys

LOG2E_Q16 = 94548
LN2_Q16 = 45426
SEED_DEFAULT = 0x9E3779B97F4A7C15
DRAWS = 128
SLOTS = 512
BEATS_PER_QUERY = DRAWS + 2
FP32_MAX = 0x7F7FFFFF
X_MIN = -(1 << 25)
X_MAX = (1 << 25) - 1
MASK64 = (1 << 64) - 1

# exp2 and log2 tables, k = 0 to 64
EXP2_TABLE = (
    524288, 529997, 535768, 541603, 547500, 553462, 559489, 565581,
    571740, 577966, 584260, 590622, 597053, 603555, 610127, 616771,
    623487, 630276, 637140, 644078, 651091, 658181, 665348, 672593,
    679917, 687321, 694806, 702372, 710020, 717752, 725567, 733468,
    741455, 749529, 757691, 765942, 774282, 782714, 791237, 799853,
    808563, 817367, 826268, 835265, 844361, 853555, 862850, 872246,
    881744, 891345, 901051, 910863, 920782, 930809, 940944, 951191,
    961548, 972019, 982604, 993303, 1004120, 1015054, 1026107, 1037281,
    1048576,
)

LOG2_TABLE = (
    0, 1466, 2909, 4331, 5732, 7112, 8473, 9814,
    11136, 12440, 13727, 14996, 16248, 17484, 18704, 19909,
    21098, 22272, 23433, 24579, 25711, 26830, 27936, 29029,
    30109, 31178, 32234, 33279, 34312, 35334, 36346, 37346,
    38336, 39316, 40286, 41246, 42196, 43137, 44068, 44990,
    45904, 46809, 47705, 48593, 49472, 50344, 51207, 52063,
    52911, 53751, 54584, 55410, 56229, 57040, 57845, 58643,
    59434, 60219, 60997, 61769, 62534, 63294, 64047, 64794,
    65536,
)


def tables():
    """Return (A, B) computed from their defining formulas."""
    exp2 = [math.floor(2.0 ** (19 + k / 64) + 0.5) for k in range(65)]
    log2 = [math.floor(math.log2(1 + k / 64) * 65536 + 0.5) for k in range(65)]
    return exp2, log2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# BF16 input

def bf16_fields(h):
    """(sign, exponent, fraction) of a BF16 element, or None when it counts as zero."""
    sign = (h >> 15) & 1
    exponent = (h >> 7) & 0xFF
    fraction = h & 0x7F
    if exponent == 0:
        return None
    if exponent == 255:
        return sign, 254, 127
    return sign, exponent, fraction


# FP32

def fp32_round(n, k=0):
    """FP32 bits of the exact value n * 2^k."""
    if n == 0:
        return 0
    sign = 1 if n < 0 else 0
    magnitude = -n if sign else n

    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
        magnitude = kept
    else:
        magnitude <<= -shift
    k += shift

    biased = k + 150
    if biased >= 255:
        return (sign << 31) | FP32_MAX
    if biased <= 0:
        return 0
    return (sign << 31) | (biased << 23) | (magnitude & 0x7FFFFF)


def fp32_exact(bits):
    """(n, k) with value n * 2^k; operands are never subnormal, Inf or NaN."""
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return 0, 0
    n = (1 << 23) | (bits & 0x7FFFFF)
    if bits >> 31:
        n = -n
    return n, exponent - 150


def fp32_add(a, b):
    na, ka = fp32_exact(a)
    nb, kb = fp32_exact(b)
    k = min(ka, kb)
    return fp32_round((na << (ka - k)) + (nb << (kb - k)), k)


def fp32_fixed(v):
    return fp32_round(v, -32)


def fp32_float(bits):
    """Float value of FP32 bits, for sanity checks only."""
    n, k = fp32_exact(bits)
    return math.ldexp(n, k)


# Beat dot product

BF16_FIELDS = [bf16_fields(h) for h in range(1 << 16)]


def beat_sum(row_word, query_word):
    """Exact window sum of one beat as (Sum, emax), or None when no lane contributes."""
    lanes = []
    for k in range(8):
        fa = BF16_FIELDS[(row_word >> (16 * k)) & 0xFFFF]
        fb = BF16_FIELDS[(query_word >> (16 * k)) & 0xFFFF]
        if fa is None or fb is None:
            continue
        product = (128 + fa[2]) * (128 + fb[2])
        lanes.append((fa[0] ^ fb[0], fa[1] + fb[1], product))
    if not lanes:
        return None

    emax = max(lane[1] for lane in lanes)
    total = 0
    for sign, exponent, product in lanes:
        aligned = (product << 32) >> (emax - exponent)
        total += -aligned if sign else aligned
    return total, emax


def beat_fp32(row_word, query_word):
    result = beat_sum(row_word, query_word)
    if result is None:
        return 0
    total, emax = result
    return fp32_round(total, emax - 300)


def row_logit(row_words, query_vector):
    """FP32 logit z of a row (four 128-bit words) against a 512-bit query vector."""
    beats = [beat_fp32(row_words[w], (query_vector >> (128 * w)) & ((1 << 128) - 1))
             for w in range(4)]
    return fp32_add(fp32_add(fp32_add(beats[0], beats[1]), beats[2]), beats[3])


def row_words_of(vector):
    return [(vector >> (128 * w)) & ((1 << 128) - 1) for w in range(4)]


# Base-2 logit

def base2_logit(z, log2q):
    """26-bit Q.16 x from FP32 z and a signed log2q in units of 2^-10."""
    sign = z >> 31
    exponent = (z >> 23) & 0xFF
    if exponent == 0:
        y = 0
    else:
        if exponent >= 150:
            magnitude = 1 << 26
        else:
            magnitude = (((1 << 23) | (z & 0x7FFFFF)) * LOG2E_Q16) >> (150 - exponent)
        y = -magnitude if sign else magnitude
    return max(X_MIN, min(X_MAX, y - (log2q << 6)))


# Tables with interpolation

def exp2_frac(t):
    i = t >> 10
    r = t & 1023
    return EXP2_TABLE[i] + (((EXP2_TABLE[i + 1] - EXP2_TABLE[i]) * r) >> 10)


def log2_frac(g):
    i = g >> 10
    r = g & 1023
    return LOG2_TABLE[i] + (((LOG2_TABLE[i + 1] - LOG2_TABLE[i]) * r) >> 10)


# Exponent merge

class Merge:
    def __init__(self):
        self.empty = True
        self.exponent = 0
        self.total = 0

    def add(self, x):
        xi = x >> 16
        m = exp2_frac(x & 0xFFFF)
        if self.empty:
            self.empty = False
            self.exponent = xi
            self.total = m
        elif xi > self.exponent:
            self.total = (self.total >> min(xi - self.exponent, 31)) + m
            self.exponent = xi
        else:
            self.total += m >> min(self.exponent - xi, 31)
        assert self.total < 1 << 28

    def state(self):
        return self.exponent, self.total


def l2(exponent, total):
    p = total.bit_length() - 1
    g = ((total << (27 - p)) >> 11) & 0xFFFF
    return ((exponent + p - 19) << 16) + log2_frac(g)


# Gradient values

def bf16_exp2(d):
    assert d <= 0
    di = d >> 16
    m = exp2_frac(d & 0xFFFF)
    be = di + 127
    q = m >> 12
    rest = m & 0xFFF
    if rest > 0x800 or (rest == 0x800 and q & 1):
        q += 1
    if q == 256:
        q = 128
        be += 1
    if be <= 0:
        return 0
    return (be << 7) | (q & 0x7F)


def bf16_float(h):
    """Float value of BF16 bits, for sanity checks only."""
    sign = -1.0 if h >> 15 else 1.0
    exponent = (h >> 7) & 0xFF
    if exponent == 0:
        return 0.0
    return sign * math.ldexp(128 + (h & 0x7F), exponent - 134)


# Gradient beats as (tuser, tdata)

def pair_beat(catalog_id, value, masked=False, positive=False):
    tuser = (2 if masked else 0) | (4 if positive else 0)
    return tuser, (catalog_id & 0xFFFFFF) | (value << 24)


def summary_beat(lse, loss):
    return 1, lse | (loss << 32)


class QueryResult:
    """Beats of one query and the values behind them."""

    def __init__(self):
        self.beats = []
        self.draws = []
        self.z = []
        self.x = []
        self.masked = []
        self.z_pos = 0
        self.x_pos = 0
        self.lse2 = 0
        self.log2t = None
        self.t_state = None
        self.s_state = None


def softmax_beats(negatives, positive_id, x_pos):
    """negatives: (catalog ID, x, masked) in draw order; x is ignored when masked."""
    result = QueryResult()
    result.x_pos = x_pos

    # negatives then positive
    merge = Merge()
    for _, x, masked in negatives:
        if not masked:
            merge.add(x)
    t_empty = merge.empty
    if not t_empty:
        result.t_state = merge.state()
        result.log2t = l2(*result.t_state)
    merge.add(x_pos)
    result.s_state = merge.state()
    lse2 = x_pos if t_empty else l2(*result.s_state)
    result.lse2 = lse2

    # pairs in draw order
    for catalog_id, x, masked in negatives:
        if masked:
            result.beats.append(pair_beat(catalog_id, 0, masked=True))
        else:
            result.beats.append(pair_beat(catalog_id, bf16_exp2(min(x - lse2, 0))))

    # positive pair and summary
    if t_empty:
        value = 0
    else:
        magnitude = bf16_exp2(min(result.log2t - lse2, 0))
        value = magnitude | 0x8000 if magnitude else 0
    result.beats.append(pair_beat(positive_id, value, positive=True))
    lse = fp32_fixed(lse2 * LN2_Q16)
    loss = fp32_fixed(max(lse2 - x_pos, 0) * LN2_Q16)
    result.beats.append(summary_beat(lse, loss))
    return result


# Sampler

def xorshift_step(s):
    s ^= (s << 13) & MASK64
    s ^= s >> 7
    s ^= (s << 17) & MASK64
    return s


class Sampler:
    def __init__(self, seed=0):
        self.load(seed)

    def load(self, seed):
        self.state = (seed & MASK64) or SEED_DEFAULT

    def draw(self, slots):
        """Chosen slot of the next draw; slots holds the 512 64-bit entries."""
        self.state = xorshift_step(self.state)
        i = self.state >> 55
        u = (self.state >> 40) & 0x7FFF
        entry = slots[i]
        alias = (entry >> 40) & 0x1FF
        threshold = (entry >> 49) & 0x7FFF
        return i if u < threshold else alias


# Slot entries

def slot_entry(catalog_id, log2q, alias, threshold):
    return ((catalog_id & 0xFFFFFF) | ((log2q & 0xFFFF) << 24)
            | ((alias & 0x1FF) << 40) | ((threshold & 0x7FFF) << 49))


def slot_fields(entry):
    """(catalog ID, signed log2q, alias, threshold)."""
    return (entry & 0xFFFFFF, signed(entry >> 24, 16),
            (entry >> 40) & 0x1FF, (entry >> 49) & 0x7FFF)


def slot_words(slots):
    return [slots[2 * a] | (slots[2 * a + 1] << 64) for a in range(SLOTS // 2)]


def slots_from_words(words):
    slots = []
    for word in words:
        slots.append(word & MASK64)
        slots.append(word >> 64)
    return slots


# Queries

class Query:
    def __init__(self, vector, positive_row, positive_id, log2q):
        self.vector = vector
        self.positive_row = positive_row
        self.positive_id = positive_id & 0xFFFFFF
        self.log2q = signed(log2q, 16)

    def tuser(self):
        return self.positive_id | ((self.log2q & 0xFFFF) << 24)


def draw_negatives(vector, positive_id, slots, rows, sampler):
    """128 draws as (catalog ID, x, masked), with the chosen slots and logits."""
    negatives, draws, logits = [], [], []
    for _ in range(DRAWS):
        chosen = sampler.draw(slots)
        catalog_id, log2q, _, _ = slot_fields(slots[chosen])
        masked = catalog_id == positive_id
        z = x = None
        if not masked:
            z = row_logit(rows[4 * chosen:4 * chosen + 4], vector)
            x = base2_logit(z, log2q)
        negatives.append((catalog_id, x, masked))
        draws.append(chosen)
        logits.append(z)
    return negatives, draws, logits


def run_query(query, slots, rows, sampler):
    """Beats of one query; rows holds 2048 128-bit words, row r word w at 4r + w."""
    negatives, draws, logits = draw_negatives(query.vector, query.positive_id, slots, rows,
                                              sampler)
    z_pos = row_logit(row_words_of(query.positive_row), query.vector)
    result = softmax_beats(negatives, query.positive_id, base2_logit(z_pos, query.log2q))
    result.draws = draws
    result.z = logits
    result.x = [x for _, x, _ in negatives]
    result.masked = [masked for _, _, masked in negatives]
    result.z_pos = z_pos
    return result


def run_queries(queries, slots, rows, seed):
    """Results of queries 0, 1, ... after one seed load."""
    sampler = Sampler(seed)
    return [run_query(query, slots, rows, sampler) for query in queries]


def expect_line(beat):
    tuser, tdata = beat
    return (tuser << 64) | tdata


# Case folders

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(folder):
    """Images, seed and queries of a case folder."""
    info = read_hex(os.path.join(folder, "info.hex"))
    case = {"count": info[0], "seed": info[1], "refill": info[2]}
    for image in ("a", "b"):
        words = read_hex(os.path.join(folder, "slots_%s.hex" % image))
        case["slots_" + image] = slots_from_words(words)
        case["rows_" + image] = read_hex(os.path.join(folder, "rows_%s.hex" % image))
    lines = read_hex(os.path.join(folder, "queries.hex"))
    queries = []
    for n in range(case["count"]):
        beat1 = lines[2 * n + 1]
        tuser = beat1 >> 512
        queries.append(Query(lines[2 * n], beat1 & ((1 << 512) - 1),
                             tuser & 0xFFFFFF, signed(tuser >> 24, 16)))
    case["queries"] = queries
    return case


def expect_case(folder):
    """Recompute expect_a and expect_b lines of a case folder."""
    case = load_case(folder)
    expect = {}
    for image in ("a", "b"):
        if image == "b" and not case["refill"]:
            expect["b"] = expect["a"]
            break
        results = run_queries(case["queries"], case["slots_" + image], case["rows_" + image],
                              case["seed"])
        expect[image] = [expect_line(beat) for result in results for beat in result.beats]
    return expect


def print_tables():
    exp2, log2 = tables()
    for name, values in (("A (exp2)", exp2), ("B (log2)", log2)):
        print(name)
        for k, value in enumerate(values):
            print("  %2d  %7d  0x%05X" % (k, value, value))


def main(argv):
    if len(argv) == 2 and argv[1] == "tables":
        print_tables()
        return 0
    if len(argv) == 3 and argv[1] == "check":
        expect = expect_case(argv[2])
        status = 0
        for image in ("a", "b"):
            stored = read_hex(os.path.join(argv[2], "expect_%s.hex" % image))
            if stored != expect[image]:
                print("expect_%s.hex differs from the model" % image)
                status = 1
        if status == 0:
            print("%s matches the model" % argv[2])
        return status
    print("usage: sse_model.py tables | check CASE_FOLDER")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
