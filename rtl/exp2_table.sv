// Exponential table. Entry k is A[k] = floor(2^(19 + k/64) + 0.5) and the step
// A[k+1] - A[k] to the next entry, with A[64] = 2^20.
module exp2_table (
    input  logic [5:0]  index,
    output logic [19:0] value,
    output logic [13:0] step
);

    always_comb begin
        case (index)
            6'd0: {value, step} = {20'd524288, 14'd5709};
            6'd1: {value, step} = {20'd529997, 14'd5771};
            6'd2: {value, step} = {20'd535768, 14'd5835};
            6'd3: {value, step} = {20'd541603, 14'd5897};
            6'd4: {value, step} = {20'd547500, 14'd5962};
            6'd5: {value, step} = {20'd553462, 14'd6027};
            6'd6: {value, step} = {20'd559489, 14'd6092};
            6'd7: {value, step} = {20'd565581, 14'd6159};
            6'd8: {value, step} = {20'd571740, 14'd6226};
            6'd9: {value, step} = {20'd577966, 14'd6294};
            6'd10: {value, step} = {20'd584260, 14'd6362};
            6'd11: {value, step} = {20'd590622, 14'd6431};
            6'd12: {value, step} = {20'd597053, 14'd6502};
            6'd13: {value, step} = {20'd603555, 14'd6572};
            6'd14: {value, step} = {20'd610127, 14'd6644};
            6'd15: {value, step} = {20'd616771, 14'd6716};
            6'd16: {value, step} = {20'd623487, 14'd6789};
            6'd17: {value, step} = {20'd630276, 14'd6864};
            6'd18: {value, step} = {20'd637140, 14'd6938};
            6'd19: {value, step} = {20'd644078, 14'd7013};
            6'd20: {value, step} = {20'd651091, 14'd7090};
            6'd21: {value, step} = {20'd658181, 14'd7167};
            6'd22: {value, step} = {20'd665348, 14'd7245};
            6'd23: {value, step} = {20'd672593, 14'd7324};
            6'd24: {value, step} = {20'd679917, 14'd7404};
            6'd25: {value, step} = {20'd687321, 14'd7485};
            6'd26: {value, step} = {20'd694806, 14'd7566};
            6'd27: {value, step} = {20'd702372, 14'd7648};
            6'd28: {value, step} = {20'd710020, 14'd7732};
            6'd29: {value, step} = {20'd717752, 14'd7815};
            6'd30: {value, step} = {20'd725567, 14'd7901};
            6'd31: {value, step} = {20'd733468, 14'd7987};
            6'd32: {value, step} = {20'd741455, 14'd8074};
            6'd33: {value, step} = {20'd749529, 14'd8162};
            6'd34: {value, step} = {20'd757691, 14'd8251};
            6'd35: {value, step} = {20'd765942, 14'd8340};
            6'd36: {value, step} = {20'd774282, 14'd8432};
            6'd37: {value, step} = {20'd782714, 14'd8523};
            6'd38: {value, step} = {20'd791237, 14'd8616};
            6'd39: {value, step} = {20'd799853, 14'd8710};
            6'd40: {value, step} = {20'd808563, 14'd8804};
            6'd41: {value, step} = {20'd817367, 14'd8901};
            6'd42: {value, step} = {20'd826268, 14'd8997};
            6'd43: {value, step} = {20'd835265, 14'd9096};
            6'd44: {value, step} = {20'd844361, 14'd9194};
            6'd45: {value, step} = {20'd853555, 14'd9295};
            6'd46: {value, step} = {20'd862850, 14'd9396};
            6'd47: {value, step} = {20'd872246, 14'd9498};
            6'd48: {value, step} = {20'd881744, 14'd9601};
            6'd49: {value, step} = {20'd891345, 14'd9706};
            6'd50: {value, step} = {20'd901051, 14'd9812};
            6'd51: {value, step} = {20'd910863, 14'd9919};
            6'd52: {value, step} = {20'd920782, 14'd10027};
            6'd53: {value, step} = {20'd930809, 14'd10135};
            6'd54: {value, step} = {20'd940944, 14'd10247};
            6'd55: {value, step} = {20'd951191, 14'd10357};
            6'd56: {value, step} = {20'd961548, 14'd10471};
            6'd57: {value, step} = {20'd972019, 14'd10585};
            6'd58: {value, step} = {20'd982604, 14'd10699};
            6'd59: {value, step} = {20'd993303, 14'd10817};
            6'd60: {value, step} = {20'd1004120, 14'd10934};
            6'd61: {value, step} = {20'd1015054, 14'd11053};
            6'd62: {value, step} = {20'd1026107, 14'd11174};
            default: {value, step} = {20'd1037281, 14'd11295};
        endcase
    end

endmodule
