module qam_mapper (
  input  logic [5:0]  index,
  input  logic [1:0]  constellation,
  output logic [15:0] in_phase,
  output logic [15:0] quadrature
);

  localparam logic [1:0] QAM4 = 2'd0;
  localparam logic [1:0] QAM16 = 2'd1;

  function automatic logic [15:0] level(input logic [2:0] code, input logic [1:0] points);
    logic [15:0] value;
    case (points)
      QAM4: value = code[0] ? 16'sd2896 : -16'sd2896;
      QAM16: begin
        case (code[1:0])
          2'd0: value = -16'sd3886;
          2'd1: value = -16'sd1295;
          2'd2: value = 16'sd1295;
          default: value = 16'sd3886;
        endcase
      end
      default: begin
        case (code)
          3'd0: value = -16'sd4424;
          3'd1: value = -16'sd3160;
          3'd2: value = -16'sd1896;
          3'd3: value = -16'sd632;
          3'd4: value = 16'sd632;
          3'd5: value = 16'sd1896;
          3'd6: value = 16'sd3160;
          default: value = 16'sd4424;
        endcase
      end
    endcase
    return value;
  endfunction

  logic [2:0] in_phase_code;
  logic [2:0] quadrature_code;

  always_comb begin
    case (constellation)
      QAM4: begin
        in_phase_code = {2'd0, index[1]};
        quadrature_code = {2'd0, index[0]};
      end
      QAM16: begin
        in_phase_code = {1'd0, index[3:2]};
        quadrature_code = {1'd0, index[1:0]};
      end
      default: begin
        in_phase_code = index[5:3];
        quadrature_code = index[2:0];
      end
    endcase
  end

  assign in_phase = level(in_phase_code, constellation);
  assign quadrature = level(quadrature_code, constellation);

endmodule
