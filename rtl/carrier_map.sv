module carrier_map (
  input  logic [1:0]        mode,
  input  logic [1:0]        occupancy,
  input  logic [4:0]        symbol,
  input  logic [8:0]        carrier,
  output logic              used,
  output logic              pilot,
  output logic              gain_reference,
  output logic [9:0]        reference_phase,
  output logic              pilot_boost,
  output logic signed [5:0] pattern_position,
  output logic [7:0]        phase_z,
  output logic [9:0]        phase_w,
  output logic [9:0]        phase_q,
  output logic              fac,
  output logic              sdc_symbol
);

  // carrier range and boosted gain references
  logic signed [9:0] lowest;
  logic signed [9:0] highest;
  logic signed [9:0] boosted [4];

  always_comb begin
    case ({mode, occupancy})
      4'b00_00: begin lowest = 10'sd2; highest = 10'sd102; boosted = '{10'sd2, 10'sd6, 10'sd98, 10'sd102}; end
      4'b00_01: begin lowest = 10'sd2; highest = 10'sd114; boosted = '{10'sd2, 10'sd6, 10'sd110, 10'sd114}; end
      4'b00_10: begin lowest = -10'sd102; highest = 10'sd102; boosted = '{-10'sd102, -10'sd98, 10'sd98, 10'sd102}; end
      4'b00_11: begin lowest = -10'sd114; highest = 10'sd114; boosted = '{-10'sd114, -10'sd110, 10'sd110, 10'sd114}; end
      4'b01_00: begin lowest = 10'sd1; highest = 10'sd91; boosted = '{10'sd1, 10'sd3, 10'sd89, 10'sd91}; end
      4'b01_01: begin lowest = 10'sd1; highest = 10'sd103; boosted = '{10'sd1, 10'sd3, 10'sd101, 10'sd103}; end
      4'b01_10: begin lowest = -10'sd91; highest = 10'sd91; boosted = '{-10'sd91, -10'sd89, 10'sd89, 10'sd91}; end
      4'b01_11: begin lowest = -10'sd103; highest = 10'sd103; boosted = '{-10'sd103, -10'sd101, 10'sd101, 10'sd103}; end
      4'b10_00, 4'b10_01, 4'b10_10, 4'b10_11: begin
        lowest = -10'sd69; highest = 10'sd69; boosted = '{-10'sd69, -10'sd67, 10'sd67, 10'sd69};
      end
      default: begin lowest = -10'sd44; highest = 10'sd44; boosted = '{-10'sd44, -10'sd43, 10'sd43, 10'sd44}; end
    endcase
  end

  // used carriers
  logic signed [9:0] position;
  logic              direct_current;

  assign position = {carrier[8], carrier};
  assign direct_current = (mode == 2'd0) ? ((position >= -10'sd1) & (position <= 10'sd1)) : (carrier == 9'd0);
  assign used = (position >= lowest) & (position <= highest) & !direct_current;

  // pilot and FAC positions and phases of Digital Radio Mondiale (DRM); System Specification, ETSI ES 201 980,
  // clauses 8.4 and 8.5

  // frequency and time references, all below k = 128, with the phases of the time reference table
  localparam logic [1:0] TIME = 2'd1;
  localparam logic [1:0] FREQUENCY = 2'd2;

  logic [11:0] reference;
  logic        low_carrier;
  logic        frequency_reference;
  logic        time_reference;

  always_comb begin
    case ({mode, carrier[6:0]})
      {2'd0, 7'd17}: reference = {TIME, 10'd973};
      {2'd0, 7'd18}: reference = {FREQUENCY, 10'd205};
      {2'd0, 7'd19}: reference = {TIME, 10'd717};
      {2'd0, 7'd21}: reference = {TIME, 10'd264};
      {2'd0, 7'd28}: reference = {TIME, 10'd357};
      {2'd0, 7'd29}: reference = {TIME, 10'd357};
      {2'd0, 7'd32}: reference = {TIME, 10'd952};
      {2'd0, 7'd33}: reference = {TIME, 10'd440};
      {2'd0, 7'd39}: reference = {TIME, 10'd856};
      {2'd0, 7'd40}: reference = {TIME, 10'd88};
      {2'd0, 7'd41}: reference = {TIME, 10'd88};
      {2'd0, 7'd53}: reference = {TIME, 10'd68};
      {2'd0, 7'd54}: reference = {FREQUENCY, 10'd836};
      {2'd0, 7'd55}: reference = {TIME, 10'd836};
      {2'd0, 7'd56}: reference = {TIME, 10'd836};
      {2'd0, 7'd60}: reference = {TIME, 10'd1008};
      {2'd0, 7'd61}: reference = {TIME, 10'd1008};
      {2'd0, 7'd63}: reference = {TIME, 10'd752};
      {2'd0, 7'd71}: reference = {TIME, 10'd215};
      {2'd0, 7'd72}: reference = {FREQUENCY, 10'd215};
      {2'd0, 7'd73}: reference = {TIME, 10'd727};
      {2'd1, 7'd14}: reference = {TIME, 10'd304};
      {2'd1, 7'd16}: reference = {FREQUENCY, 10'd331};
      {2'd1, 7'd18}: reference = {TIME, 10'd108};
      {2'd1, 7'd20}: reference = {TIME, 10'd620};
      {2'd1, 7'd24}: reference = {TIME, 10'd192};
      {2'd1, 7'd26}: reference = {TIME, 10'd704};
      {2'd1, 7'd32}: reference = {TIME, 10'd44};
      {2'd1, 7'd36}: reference = {TIME, 10'd432};
      {2'd1, 7'd42}: reference = {TIME, 10'd588};
      {2'd1, 7'd44}: reference = {TIME, 10'd844};
      {2'd1, 7'd48}: reference = {FREQUENCY, 10'd651};
      {2'd1, 7'd49}: reference = {TIME, 10'd651};
      {2'd1, 7'd50}: reference = {TIME, 10'd651};
      {2'd1, 7'd54}: reference = {TIME, 10'd460};
      {2'd1, 7'd56}: reference = {TIME, 10'd460};
      {2'd1, 7'd62}: reference = {TIME, 10'd944};
      {2'd1, 7'd64}: reference = {FREQUENCY, 10'd555};
      {2'd1, 7'd66}: reference = {TIME, 10'd940};
      {2'd1, 7'd68}: reference = {TIME, 10'd428};
      {2'd2, 7'd8}: reference = {TIME, 10'd722};
      {2'd2, 7'd10}: reference = {TIME, 10'd466};
      {2'd2, 7'd11}: reference = {FREQUENCY, 10'd214};
      {2'd2, 7'd12}: reference = {TIME, 10'd214};
      {2'd2, 7'd14}: reference = {TIME, 10'd479};
      {2'd2, 7'd16}: reference = {TIME, 10'd516};
      {2'd2, 7'd18}: reference = {TIME, 10'd260};
      {2'd2, 7'd22}: reference = {TIME, 10'd577};
      {2'd2, 7'd24}: reference = {TIME, 10'd662};
      {2'd2, 7'd28}: reference = {TIME, 10'd3};
      {2'd2, 7'd30}: reference = {TIME, 10'd771};
      {2'd2, 7'd32}: reference = {TIME, 10'd392};
      {2'd2, 7'd33}: reference = {FREQUENCY, 10'd392};
      {2'd2, 7'd36}: reference = {TIME, 10'd37};
      {2'd2, 7'd38}: reference = {TIME, 10'd37};
      {2'd2, 7'd42}: reference = {TIME, 10'd474};
      {2'd2, 7'd44}: reference = {FREQUENCY, 10'd242};
      {2'd2, 7'd45}: reference = {TIME, 10'd242};
      {2'd2, 7'd46}: reference = {TIME, 10'd754};
      {2'd3, 7'd5}: reference = {TIME, 10'd636};
      {2'd3, 7'd6}: reference = {TIME, 10'd124};
      {2'd3, 7'd7}: reference = {FREQUENCY, 10'd788};
      {2'd3, 7'd8}: reference = {TIME, 10'd788};
      {2'd3, 7'd9}: reference = {TIME, 10'd200};
      {2'd3, 7'd11}: reference = {TIME, 10'd688};
      {2'd3, 7'd12}: reference = {TIME, 10'd152};
      {2'd3, 7'd14}: reference = {TIME, 10'd920};
      {2'd3, 7'd15}: reference = {TIME, 10'd920};
      {2'd3, 7'd17}: reference = {TIME, 10'd644};
      {2'd3, 7'd18}: reference = {TIME, 10'd388};
      {2'd3, 7'd20}: reference = {TIME, 10'd652};
      {2'd3, 7'd21}: reference = {FREQUENCY, 10'd1014};
      {2'd3, 7'd23}: reference = {TIME, 10'd176};
      {2'd3, 7'd24}: reference = {TIME, 10'd176};
      {2'd3, 7'd26}: reference = {TIME, 10'd752};
      {2'd3, 7'd27}: reference = {TIME, 10'd496};
      {2'd3, 7'd28}: reference = {FREQUENCY, 10'd332};
      {2'd3, 7'd29}: reference = {TIME, 10'd432};
      {2'd3, 7'd30}: reference = {TIME, 10'd964};
      {2'd3, 7'd32}: reference = {TIME, 10'd452};
      default: reference = '0;
    endcase
  end

  // mode D turns k = 7 and 21 by half a cycle in odd symbols
  logic turn;

  assign low_carrier = carrier[8:7] == 2'd0;
  assign frequency_reference = low_carrier & reference[11];
  assign time_reference = low_carrier & reference[10] & (symbol == 5'd0);
  assign turn = (mode == 2'd3) & symbol[0] & ((carrier[6:0] == 7'd7) | (carrier[6:0] == 7'd21));
  assign reference_phase = {reference[9] ^ turn, reference[8:0]};

  // gain references: n = s mod y, and the phase terms Z and W of each symbol
  logic [2:0] n;

  always_comb begin
    case ({mode, symbol})
      {2'd0, 5'd0}: begin n = 3'd0; phase_z = 8'd0; phase_w = 10'd228; end
      {2'd0, 5'd1}: begin n = 3'd1; phase_z = 8'd18; phase_w = 10'd455; end
      {2'd0, 5'd2}: begin n = 3'd2; phase_z = 8'd122; phase_w = 10'd683; end
      {2'd0, 5'd3}: begin n = 3'd3; phase_z = 8'd129; phase_w = 10'd910; end
      {2'd0, 5'd4}: begin n = 3'd4; phase_z = 8'd33; phase_w = 10'd114; end
      {2'd0, 5'd5}: begin n = 3'd0; phase_z = 8'd81; phase_w = 10'd341; end
      {2'd0, 5'd6}: begin n = 3'd1; phase_z = 8'd106; phase_w = 10'd569; end
      {2'd0, 5'd7}: begin n = 3'd2; phase_z = 8'd116; phase_w = 10'd796; end
      {2'd0, 5'd8}: begin n = 3'd3; phase_z = 8'd129; phase_w = 10'd0; end
      {2'd0, 5'd9}: begin n = 3'd4; phase_z = 8'd32; phase_w = 10'd228; end
      {2'd0, 5'd10}: begin n = 3'd0; phase_z = 8'd248; phase_w = 10'd455; end
      {2'd0, 5'd11}: begin n = 3'd1; phase_z = 8'd106; phase_w = 10'd683; end
      {2'd0, 5'd12}: begin n = 3'd2; phase_z = 8'd31; phase_w = 10'd910; end
      {2'd0, 5'd13}: begin n = 3'd3; phase_z = 8'd39; phase_w = 10'd114; end
      {2'd0, 5'd14}: begin n = 3'd4; phase_z = 8'd111; phase_w = 10'd341; end
      {2'd1, 5'd0}: begin n = 3'd0; phase_z = 8'd0; phase_w = 10'd512; end
      {2'd1, 5'd1}: begin n = 3'd1; phase_z = 8'd168; phase_w = 10'd0; end
      {2'd1, 5'd2}: begin n = 3'd2; phase_z = 8'd25; phase_w = 10'd512; end
      {2'd1, 5'd3}: begin n = 3'd0; phase_z = 8'd57; phase_w = 10'd0; end
      {2'd1, 5'd4}: begin n = 3'd1; phase_z = 8'd255; phase_w = 10'd512; end
      {2'd1, 5'd5}: begin n = 3'd2; phase_z = 8'd232; phase_w = 10'd0; end
      {2'd1, 5'd6}: begin n = 3'd0; phase_z = 8'd164; phase_w = 10'd512; end
      {2'd1, 5'd7}: begin n = 3'd1; phase_z = 8'd161; phase_w = 10'd0; end
      {2'd1, 5'd8}: begin n = 3'd2; phase_z = 8'd132; phase_w = 10'd512; end
      {2'd1, 5'd9}: begin n = 3'd0; phase_z = 8'd64; phase_w = 10'd0; end
      {2'd1, 5'd10}: begin n = 3'd1; phase_z = 8'd106; phase_w = 10'd512; end
      {2'd1, 5'd11}: begin n = 3'd2; phase_z = 8'd233; phase_w = 10'd0; end
      {2'd1, 5'd12}: begin n = 3'd0; phase_z = 8'd12; phase_w = 10'd512; end
      {2'd1, 5'd13}: begin n = 3'd1; phase_z = 8'd118; phase_w = 10'd0; end
      {2'd1, 5'd14}: begin n = 3'd2; phase_z = 8'd38; phase_w = 10'd512; end
      {2'd2, 5'd0}: begin n = 3'd0; phase_z = 8'd0; phase_w = 10'd465; end
      {2'd2, 5'd1}: begin n = 3'd1; phase_z = 8'd179; phase_w = 10'd931; end
      {2'd2, 5'd2}: begin n = 3'd0; phase_z = 8'd76; phase_w = 10'd372; end
      {2'd2, 5'd3}: begin n = 3'd1; phase_z = 8'd178; phase_w = 10'd838; end
      {2'd2, 5'd4}: begin n = 3'd0; phase_z = 8'd29; phase_w = 10'd279; end
      {2'd2, 5'd5}: begin n = 3'd1; phase_z = 8'd83; phase_w = 10'd745; end
      {2'd2, 5'd6}: begin n = 3'd0; phase_z = 8'd76; phase_w = 10'd186; end
      {2'd2, 5'd7}: begin n = 3'd1; phase_z = 8'd253; phase_w = 10'd652; end
      {2'd2, 5'd8}: begin n = 3'd0; phase_z = 8'd9; phase_w = 10'd93; end
      {2'd2, 5'd9}: begin n = 3'd1; phase_z = 8'd127; phase_w = 10'd559; end
      {2'd2, 5'd10}: begin n = 3'd0; phase_z = 8'd190; phase_w = 10'd0; end
      {2'd2, 5'd11}: begin n = 3'd1; phase_z = 8'd105; phase_w = 10'd465; end
      {2'd2, 5'd12}: begin n = 3'd0; phase_z = 8'd161; phase_w = 10'd931; end
      {2'd2, 5'd13}: begin n = 3'd1; phase_z = 8'd101; phase_w = 10'd372; end
      {2'd2, 5'd14}: begin n = 3'd0; phase_z = 8'd248; phase_w = 10'd838; end
      {2'd2, 5'd15}: begin n = 3'd1; phase_z = 8'd198; phase_w = 10'd279; end
      {2'd2, 5'd16}: begin n = 3'd0; phase_z = 8'd33; phase_w = 10'd745; end
      {2'd2, 5'd17}: begin n = 3'd1; phase_z = 8'd250; phase_w = 10'd186; end
      {2'd2, 5'd18}: begin n = 3'd0; phase_z = 8'd108; phase_w = 10'd652; end
      {2'd2, 5'd19}: begin n = 3'd1; phase_z = 8'd145; phase_w = 10'd93; end
      {2'd3, 5'd0}: begin n = 3'd0; phase_z = 8'd0; phase_w = 10'd366; end
      {2'd3, 5'd1}: begin n = 3'd1; phase_z = 8'd110; phase_w = 10'd731; end
      {2'd3, 5'd2}: begin n = 3'd2; phase_z = 8'd165; phase_w = 10'd73; end
      {2'd3, 5'd3}: begin n = 3'd0; phase_z = 8'd240; phase_w = 10'd439; end
      {2'd3, 5'd4}: begin n = 3'd1; phase_z = 8'd7; phase_w = 10'd805; end
      {2'd3, 5'd5}: begin n = 3'd2; phase_z = 8'd7; phase_w = 10'd146; end
      {2'd3, 5'd6}: begin n = 3'd0; phase_z = 8'd17; phase_w = 10'd512; end
      {2'd3, 5'd7}: begin n = 3'd1; phase_z = 8'd78; phase_w = 10'd878; end
      {2'd3, 5'd8}: begin n = 3'd2; phase_z = 8'd252; phase_w = 10'd219; end
      {2'd3, 5'd9}: begin n = 3'd0; phase_z = 8'd60; phase_w = 10'd585; end
      {2'd3, 5'd10}: begin n = 3'd1; phase_z = 8'd82; phase_w = 10'd951; end
      {2'd3, 5'd11}: begin n = 3'd2; phase_z = 8'd124; phase_w = 10'd293; end
      {2'd3, 5'd12}: begin n = 3'd0; phase_z = 8'd220; phase_w = 10'd658; end
      {2'd3, 5'd13}: begin n = 3'd1; phase_z = 8'd175; phase_w = 10'd0; end
      {2'd3, 5'd14}: begin n = 3'd2; phase_z = 8'd253; phase_w = 10'd366; end
      {2'd3, 5'd15}: begin n = 3'd0; phase_z = 8'd38; phase_w = 10'd731; end
      {2'd3, 5'd16}: begin n = 3'd1; phase_z = 8'd150; phase_w = 10'd73; end
      {2'd3, 5'd17}: begin n = 3'd2; phase_z = 8'd177; phase_w = 10'd439; end
      {2'd3, 5'd18}: begin n = 3'd0; phase_z = 8'd151; phase_w = 10'd805; end
      {2'd3, 5'd19}: begin n = 3'd1; phase_z = 8'd106; phase_w = 10'd146; end
      {2'd3, 5'd20}: begin n = 3'd2; phase_z = 8'd197; phase_w = 10'd512; end
      {2'd3, 5'd21}: begin n = 3'd0; phase_z = 8'd101; phase_w = 10'd878; end
      {2'd3, 5'd22}: begin n = 3'd1; phase_z = 8'd25; phase_w = 10'd219; end
      {2'd3, 5'd23}: begin n = 3'd2; phase_z = 8'd142; phase_w = 10'd585; end
      default: begin n = 3'd0; phase_z = 8'd0; phase_w = 10'd0; end
    endcase
  end

  always_comb begin
    case (mode)
      2'd0: phase_q = 10'(({5'd0, symbol} + 10'd1) * 10'd36);
      2'd1, 2'd2: phase_q = 10'(({5'd0, symbol} + 10'd1) * 10'd12);
      default: phase_q = 10'(({5'd0, symbol} + 10'd1) * 10'd14);
    endcase
  end

  // pattern position p = (k - k0 - x n) / (x y) = (u - n) / y with u = (k - k0) / x: y = 5 or 3 divides out
  // exactly as a product with its inverse modulo 256 (-51 or -85, that is -17 times 3 or 5), and a result
  // beyond +-32 marks a carrier off the pattern
  logic [7:0] u;
  logic       lattice;
  logic [7:0] difference;
  logic [7:0] odd_multiple;
  logic [7:0] quotient;
  logic       gain_position;

  always_comb begin
    case (mode)
      2'd0: begin u = {carrier[8], carrier[8:2]}; lattice = carrier[1:0] == 2'd2; end
      2'd1: begin u = carrier[8:1]; lattice = carrier[0]; end
      2'd2: begin u = {carrier[8], carrier[8:2]}; lattice = carrier[1:0] == {n[0], 1'b1}; end
      default: begin u = carrier[7:0] - 8'd1; lattice = 1'b1; end
    endcase
  end

  assign difference = {5'd0, n} - u;
  assign odd_multiple = difference + ((mode == 2'd0) ? {difference[6:0], 1'd0} : {difference[5:0], 2'd0});
  assign quotient = (mode == 2'd2) ? u : odd_multiple + {odd_multiple[3:0], 4'd0};
  assign gain_position = lattice & ((quotient[7:5] == 3'b000) | (quotient[7:5] == 3'b111));
  assign pattern_position = quotient[5:0];

  // boosted gain references
  logic boosted_carrier;

  always_comb begin
    boosted_carrier = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (position == boosted[index]) begin
        boosted_carrier = 1'b1;
      end
    end
  end

  // frequency and time references before gain references
  assign pilot = frequency_reference | time_reference | gain_position;
  assign gain_reference = gain_position & !frequency_reference & !time_reference;
  assign pilot_boost = gain_reference & boosted_carrier;

  // FAC cells: a row of k / 4 for each symbol in mode A, and in modes B, C and D a pattern of carriers that
  // moves by 2, 2 and 1 a symbol
  logic [31:0]       fac_row;
  logic signed [7:0] fac_offset;
  logic              fac_symbol;
  logic              fac_pattern;

  always_comb begin
    case (symbol)
      5'd2: fac_row = 32'h00210840;
      5'd3: fac_row = 32'h00421084;
      5'd4: fac_row = 32'h00848128;
      5'd5: fac_row = 32'h00094240;
      5'd6: fac_row = 32'h001284a0;
      5'd7: fac_row = 32'h00250940;
      5'd8: fac_row = 32'h004a5284;
      5'd9: fac_row = 32'h00948528;
      5'd10: fac_row = 32'h00210a40;
      5'd11: fac_row = 32'h00421084;
      5'd12: fac_row = 32'h00840108;
      5'd13: fac_row = 32'h00084200;
      default: fac_row = '0;
    endcase
  end

  always_comb begin
    case (mode)
      2'd1: fac_offset = $signed({1'b0, carrier[6:0]}) - $signed({2'd0, symbol, 1'b0});
      2'd2: fac_offset = $signed({1'b0, carrier[6:0]}) - $signed({2'd0, symbol, 1'b0}) - 8'sd3;
      default: fac_offset = $signed({1'b0, carrier[6:0]}) - $signed({3'd0, symbol}) - 8'sd6;
    endcase
  end

  always_comb begin
    case (mode)
      2'd0: begin
        fac_symbol = 1'b1;
        fac_pattern = (carrier[1:0] == 2'd2) & fac_row[carrier[6:2]];
      end
      2'd1: begin
        fac_symbol = (symbol >= 5'd2) & (symbol <= 5'd13);
        fac_pattern = (fac_offset inside {8'sd9, 8'sd21, 8'sd39, 8'sd51}) | ((fac_offset == -8'sd3) & (symbol >= 5'd6))
                    | ((fac_offset == 8'sd63) & (symbol <= 5'd10));
      end
      2'd2: begin
        fac_symbol = (symbol >= 5'd3) & (symbol <= 5'd18);
        fac_pattern = (carrier[6:0] >= 7'd5) & (carrier[6:0] <= 7'd57)
                    & (fac_offset inside {-8'sd36, -8'sd24, -8'sd12, 8'sd0, 8'sd12, 8'sd24, 8'sd36, 8'sd48});
      end
      default: begin
        fac_symbol = (symbol >= 5'd3) & (symbol <= 5'd22);
        fac_pattern = (carrier[6:0] >= 7'd5) & (carrier[6:0] <= ((symbol <= 5'd4) ? 7'd35 : 7'd37))
                    & (fac_offset inside {-8'sd18, -8'sd9, 8'sd0, 8'sd9, 8'sd18, 8'sd27});
      end
    endcase
  end

  assign fac = low_carrier & fac_symbol & fac_pattern;
  assign sdc_symbol = symbol < (mode[1] ? 5'd3 : 5'd2);

endmodule
