// Logarithm table. Entry k is B[k] = floor(log2(1 + k/64) * 2^16 + 0.5) and the step
// B[k+1] - B[k] to the next entry, with B[64] = 2^16.
module log2_table (
    input  logic [5:0]  index,
    output logic [15:0] value,
    output logic [10:0] step
);

    always_comb begin
        case (index)
            6'd0: {value, step} = {16'd0, 11'd1466};
            6'd1: {value, step} = {16'd1466, 11'd1443};
            6'd2: {value, step} = {16'd2909, 11'd1422};
            6'd3: {value, step} = {16'd4331, 11'd1401};
            6'd4: {value, step} = {16'd5732, 11'd1380};
            6'd5: {value, step} = {16'd7112, 11'd1361};
            6'd6: {value, step} = {16'd8473, 11'd1341};
            6'd7: {value, step} = {16'd9814, 11'd1322};
            6'd8: {value, step} = {16'd11136, 11'd1304};
            6'd9: {value, step} = {16'd12440, 11'd1287};
            6'd10: {value, step} = {16'd13727, 11'd1269};
            6'd11: {value, step} = {16'd14996, 11'd1252};
            6'd12: {value, step} = {16'd16248, 11'd1236};
            6'd13: {value, step} = {16'd17484, 11'd1220};
            6'd14: {value, step} = {16'd18704, 11'd1205};
            6'd15: {value, step} = {16'd19909, 11'd1189};
            6'd16: {value, step} = {16'd21098, 11'd1174};
            6'd17: {value, step} = {16'd22272, 11'd1161};
            6'd18: {value, step} = {16'd23433, 11'd1146};
            6'd19: {value, step} = {16'd24579, 11'd1132};
            6'd20: {value, step} = {16'd25711, 11'd1119};
            6'd21: {value, step} = {16'd26830, 11'd1106};
            6'd22: {value, step} = {16'd27936, 11'd1093};
            6'd23: {value, step} = {16'd29029, 11'd1080};
            6'd24: {value, step} = {16'd30109, 11'd1069};
            6'd25: {value, step} = {16'd31178, 11'd1056};
            6'd26: {value, step} = {16'd32234, 11'd1045};
            6'd27: {value, step} = {16'd33279, 11'd1033};
            6'd28: {value, step} = {16'd34312, 11'd1022};
            6'd29: {value, step} = {16'd35334, 11'd1012};
            6'd30: {value, step} = {16'd36346, 11'd1000};
            6'd31: {value, step} = {16'd37346, 11'd990};
            6'd32: {value, step} = {16'd38336, 11'd980};
            6'd33: {value, step} = {16'd39316, 11'd970};
            6'd34: {value, step} = {16'd40286, 11'd960};
            6'd35: {value, step} = {16'd41246, 11'd950};
            6'd36: {value, step} = {16'd42196, 11'd941};
            6'd37: {value, step} = {16'd43137, 11'd931};
            6'd38: {value, step} = {16'd44068, 11'd922};
            6'd39: {value, step} = {16'd44990, 11'd914};
            6'd40: {value, step} = {16'd45904, 11'd905};
            6'd41: {value, step} = {16'd46809, 11'd896};
            6'd42: {value, step} = {16'd47705, 11'd888};
            6'd43: {value, step} = {16'd48593, 11'd879};
            6'd44: {value, step} = {16'd49472, 11'd872};
            6'd45: {value, step} = {16'd50344, 11'd863};
            6'd46: {value, step} = {16'd51207, 11'd856};
            6'd47: {value, step} = {16'd52063, 11'd848};
            6'd48: {value, step} = {16'd52911, 11'd840};
            6'd49: {value, step} = {16'd53751, 11'd833};
            6'd50: {value, step} = {16'd54584, 11'd826};
            6'd51: {value, step} = {16'd55410, 11'd819};
            6'd52: {value, step} = {16'd56229, 11'd811};
            6'd53: {value, step} = {16'd57040, 11'd805};
            6'd54: {value, step} = {16'd57845, 11'd798};
            6'd55: {value, step} = {16'd58643, 11'd791};
            6'd56: {value, step} = {16'd59434, 11'd785};
            6'd57: {value, step} = {16'd60219, 11'd778};
            6'd58: {value, step} = {16'd60997, 11'd772};
            6'd59: {value, step} = {16'd61769, 11'd765};
            6'd60: {value, step} = {16'd62534, 11'd760};
            6'd61: {value, step} = {16'd63294, 11'd753};
            6'd62: {value, step} = {16'd64047, 11'd747};
            default: {value, step} = {16'd64794, 11'd742};
        endcase
    end

endmodule
