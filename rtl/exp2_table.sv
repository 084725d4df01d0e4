// Exponential table. Entry k is floor(2^(19 + k/64) + 0.5), and k = 64 is the default item.
module exp2_table (
    input  logic [5:0]  index,
    output logic [19:0] lower,
    output logic [20:0] upper
);

    function automatic logic [20:0] entry(input logic [6:0] k);
        case (k)
            7'd0: entry = 21'd524288;
            7'd1: entry = 21'd529997;
            7'd2: entry = 21'd535768;
            7'd3: entry = 21'd541603;
            7'd4: entry = 21'd547500;
            7'd5: entry = 21'd553462;
            7'd6: entry = 21'd559489;
            7'd7: entry = 21'd565581;
            7'd8: entry = 21'd571740;
            7'd9: entry = 21'd577966;
            7'd10: entry = 21'd584260;
            7'd11: entry = 21'd590622;
            7'd12: entry = 21'd597053;
            7'd13: entry = 21'd603555;
            7'd14: entry = 21'd610127;
            7'd15: entry = 21'd616771;
            7'd16: entry = 21'd623487;
            7'd17: entry = 21'd630276;
            7'd18: entry = 21'd637140;
            7'd19: entry = 21'd644078;
            7'd20: entry = 21'd651091;
            7'd21: entry = 21'd658181;
            7'd22: entry = 21'd665348;
            7'd23: entry = 21'd672593;
            7'd24: entry = 21'd679917;
            7'd25: entry = 21'd687321;
            7'd26: entry = 21'd694806;
            7'd27: entry = 21'd702372;
            7'd28: entry = 21'd710020;
            7'd29: entry = 21'd717752;
            7'd30: entry = 21'd725567;
            7'd31: entry = 21'd733468;
            7'd32: entry = 21'd741455;
            7'd33: entry = 21'd749529;
            7'd34: entry = 21'd757691;
            7'd35: entry = 21'd765942;
            7'd36: entry = 21'd774282;
            7'd37: entry = 21'd782714;
            7'd38: entry = 21'd791237;
            7'd39: entry = 21'd799853;
            7'd40: entry = 21'd808563;
            7'd41: entry = 21'd817367;
            7'd42: entry = 21'd826268;
            7'd43: entry = 21'd835265;
            7'd44: entry = 21'd844361;
            7'd45: entry = 21'd853555;
            7'd46: entry = 21'd862850;
            7'd47: entry = 21'd872246;
            7'd48: entry = 21'd881744;
            7'd49: entry = 21'd891345;
            7'd50: entry = 21'd901051;
            7'd51: entry = 21'd910863;
            7'd52: entry = 21'd920782;
            7'd53: entry = 21'd930809;
            7'd54: entry = 21'd940944;
            7'd55: entry = 21'd951191;
            7'd56: entry = 21'd961548;
            7'd57: entry = 21'd972019;
            7'd58: entry = 21'd982604;
            7'd59: entry = 21'd993303;
            7'd60: entry = 21'd1004120;
            7'd61: entry = 21'd1015054;
            7'd62: entry = 21'd1026107;
            7'd63: entry = 21'd1037281;
            default: entry = 21'd1048576;
        endcase
    endfunction

    assign lower = 20'(entry({1'b0, index}));
    assign upper = entry({1'b0, index} + 7'd1);

endmodule
