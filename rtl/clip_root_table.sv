module clip_root_table (
  input  logic [5:0]  index,
  output logic [15:0] root,
  output logic [16:0] root_square
);

  // (r0 r0) >> 15 depends on the index alone, so it is tabulated beside r0
  always_comb begin
    case (index)
      6'd16: {root, root_square} = {16'd64535, 17'd127098};
      6'd17: {root, root_square} = {16'd62664, 17'd119835};
      6'd18: {root, root_square} = {16'd60947, 17'd113358};
      6'd19: {root, root_square} = {16'd59364, 17'd107546};
      6'd20: {root, root_square} = {16'd57898, 17'd102300};
      6'd21: {root, root_square} = {16'd56535, 17'd97540};
      6'd22: {root, root_square} = {16'd55265, 17'd93207};
      6'd23: {root, root_square} = {16'd54076, 17'd89239};
      6'd24: {root, root_square} = {16'd52961, 17'd85597};
      6'd25: {root, root_square} = {16'd51912, 17'd82240};
      6'd26: {root, root_square} = {16'd50923, 17'd79136};
      6'd27: {root, root_square} = {16'd49989, 17'd76260};
      6'd28: {root, root_square} = {16'd49104, 17'd73584};
      6'd29: {root, root_square} = {16'd48265, 17'd71091};
      6'd30: {root, root_square} = {16'd47467, 17'd68759};
      6'd31: {root, root_square} = {16'd46707, 17'd66575};
      6'd32: {root, root_square} = {16'd45983, 17'd64527};
      6'd33: {root, root_square} = {16'd45292, 17'd62602};
      6'd34: {root, root_square} = {16'd44630, 17'd60786};
      6'd35: {root, root_square} = {16'd43997, 17'd59073};
      6'd36: {root, root_square} = {16'd43390, 17'd57455};
      6'd37: {root, root_square} = {16'd42808, 17'd55924};
      6'd38: {root, root_square} = {16'd42248, 17'd54470};
      6'd39: {root, root_square} = {16'd41710, 17'd53092};
      6'd40: {root, root_square} = {16'd41192, 17'd51781};
      6'd41: {root, root_square} = {16'd40693, 17'd50534};
      6'd42: {root, root_square} = {16'd40211, 17'd49344};
      6'd43: {root, root_square} = {16'd39746, 17'd48209};
      6'd44: {root, root_square} = {16'd39297, 17'd47126};
      6'd45: {root, root_square} = {16'd38863, 17'd46091};
      6'd46: {root, root_square} = {16'd38443, 17'd45100};
      6'd47: {root, root_square} = {16'd38036, 17'd44150};
      6'd48: {root, root_square} = {16'd37642, 17'd43240};
      6'd49: {root, root_square} = {16'd37260, 17'd42367};
      6'd50: {root, root_square} = {16'd36889, 17'd41528};
      6'd51: {root, root_square} = {16'd36529, 17'd40721};
      6'd52: {root, root_square} = {16'd36179, 17'd39945};
      6'd53: {root, root_square} = {16'd35840, 17'd39200};
      6'd54: {root, root_square} = {16'd35509, 17'd38479};
      6'd55: {root, root_square} = {16'd35188, 17'd37786};
      6'd56: {root, root_square} = {16'd34875, 17'd37117};
      6'd57: {root, root_square} = {16'd34571, 17'd36473};
      6'd58: {root, root_square} = {16'd34274, 17'd35849};
      6'd59: {root, root_square} = {16'd33985, 17'd35247};
      6'd60: {root, root_square} = {16'd33703, 17'd34664};
      6'd61: {root, root_square} = {16'd33427, 17'd34099};
      6'd62: {root, root_square} = {16'd33159, 17'd33554};
      6'd63: {root, root_square} = {16'd32897, 17'd33026};
      // indexes below 16 occur only for a zero power, whose phasor is zero for any root
      default: {root, root_square} = '0;
    endcase
  end

endmodule
