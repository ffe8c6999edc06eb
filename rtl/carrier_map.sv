module carrier_map (
  input  logic [1:0] mode,
  input  logic [1:0] occupancy,
  input  logic [4:0] symbol,
  input  logic [8:0] carrier,
  input  logic [4:0] gain_phase,
  output logic       used,
  output logic       pilot,
  output logic [1:0] pilot_phase,
  output logic       pilot_boost,
  output logic       fac_region,
  output logic       sdc_symbol,
  output logic [4:0] gain_period,
  output logic [4:0] gain_spacing,
  output logic [4:0] gain_start
);

  // tables by mode
  logic signed [9:0] lowest;
  logic signed [9:0] highest;
  logic [7:0]        reference [3];
  logic [8:0]        fac_first;

  always_comb begin
    case (mode)
      2'd0: begin
        reference = '{8'd18, 8'd54, 8'd72};
        gain_period = 5'd20;
        gain_spacing = 5'd4;
        gain_start = 5'd2;
        fac_first = 9'd26;
        case (occupancy)
          2'd0: begin lowest = 10'sd2; highest = 10'sd102; end
          2'd1: begin lowest = 10'sd2; highest = 10'sd114; end
          2'd2: begin lowest = -10'sd102; highest = 10'sd102; end
          default: begin lowest = -10'sd114; highest = 10'sd114; end
        endcase
      end
      2'd1: begin
        reference = '{8'd16, 8'd48, 8'd64};
        gain_period = 5'd6;
        gain_spacing = 5'd2;
        gain_start = 5'd1;
        fac_first = 9'd22;
        case (occupancy)
          2'd0: begin lowest = 10'sd1; highest = 10'sd91; end
          2'd1: begin lowest = 10'sd1; highest = 10'sd103; end
          2'd2: begin lowest = -10'sd91; highest = 10'sd91; end
          default: begin lowest = -10'sd103; highest = 10'sd103; end
        endcase
      end
      2'd2: begin
        reference = '{8'd11, 8'd33, 8'd44};
        gain_period = 5'd8;
        gain_spacing = 5'd2;
        gain_start = 5'd7;
        fac_first = 9'd14;
        lowest = -10'sd69;
        highest = 10'sd69;
      end
      default: begin
        reference = '{8'd7, 8'd21, 8'd28};
        gain_period = 5'd3;
        gain_spacing = 5'd1;
        gain_start = 5'd1;
        fac_first = 9'd8;
        lowest = -10'sd44;
        highest = 10'sd44;
      end
    endcase
  end

  // used carriers
  logic signed [9:0] position;
  logic [8:0]        magnitude;
  logic              direct_current;

  assign position = {carrier[8], carrier};
  assign magnitude = carrier[8] ? 9'(-carrier) : carrier;
  assign direct_current = (mode == 2'd0) ? (magnitude <= 9'd1) : (magnitude == 9'd0);
  assign used = (position >= lowest) & (position <= highest) & !direct_current;

  // frequency and time references
  logic frequency_reference;
  logic time_reference;
  logic gain_reference;

  always_comb begin
    frequency_reference = 1'b0;
    time_reference = 1'b0;
    for (int index = 0; index < 3; index++) begin
      if (magnitude == {1'b0, reference[index]}) begin
        frequency_reference = 1'b1;
      end
      if ((magnitude == {1'b0, reference[index]} - 9'd1) | (magnitude == {1'b0, reference[index]} + 9'd1)) begin
        time_reference = symbol == 5'd0;
      end
    end
  end

  // the caller counts (k - k0 - x s) mod x y along the symbol
  assign gain_reference = gain_phase == 5'd0;
  assign pilot = frequency_reference | time_reference | gain_reference;

  // phase code: k (k + 1) / 2 mod 4 repeats every eight carriers
  logic [1:0] triangle;

  always_comb begin
    case (carrier[2:0])
      3'd0: triangle = 2'd0;
      3'd1: triangle = 2'd1;
      3'd2: triangle = 2'd3;
      3'd3: triangle = 2'd2;
      3'd4: triangle = 2'd2;
      3'd5: triangle = 2'd3;
      3'd6: triangle = 2'd1;
      default: triangle = 2'd0;
    endcase
  end

  always_comb begin
    if (frequency_reference) begin
      pilot_phase = magnitude[1:0];
    end else if (time_reference) begin
      pilot_phase = triangle + 2'd1;
    end else begin
      pilot_phase = triangle + symbol[1:0];
    end
  end

  // gain references near either edge have twice the power
  logic signed [9:0] edge_width;

  assign edge_width = $signed({5'd0, gain_period});
  assign pilot_boost = !frequency_reference & !time_reference
                     & ((position < lowest + edge_width) | (position > highest - edge_width));

  // data regions
  assign fac_region = (symbol >= 5'd2) & !carrier[8] & (carrier >= fac_first) & (carrier <= fac_first + 9'd12);
  assign sdc_symbol = symbol < (mode[1] ? 5'd3 : 5'd2);

endmodule
