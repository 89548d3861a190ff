// Operand crossbar with one AND-OR multiplexer per sink, driven by one-hot selects.
module cgra_crossbar (
  input  logic [21:0][15:0] source_data,
  input  logic [21:0]       source_valid,
  input  logic [24:0][21:0] select,        // sinks 0 to 20, then second selects of links n, e, s, w
  output logic [20:0][15:0] sink_data,
  output logic [20:0]       sink_valid
);

  localparam int FirstLink = 17;
  localparam int FirstSecond = 21;

  logic [24:0][15:0] mux_data;
  logic [24:0]       mux_valid;

  for (genvar sink = 0; sink < 25; sink++) begin : g_mux
    always_comb begin
      mux_data[sink] = '0;
      mux_valid[sink] = 1'b0;
      for (int source = 0; source < 22; source++) begin
        mux_data[sink] = mux_data[sink] | ({16{select[sink][source]}} & source_data[source]);
        mux_valid[sink] = mux_valid[sink] | (select[sink][source] & source_valid[source]);
      end
    end
  end

  // UNIT SINKS
  for (genvar sink = 0; sink < FirstLink; sink++) begin : g_unit
    assign sink_data[sink] = mux_data[sink];
    assign sink_valid[sink] = mux_valid[sink];
  end

  // LINK MERGE
  // The second select fills a link output only in steps where the first one's word is not valid.
  for (genvar link = 0; link < 4; link++) begin : g_link
    assign sink_data[FirstLink + link] = mux_valid[FirstLink + link] ? mux_data[FirstLink + link] : mux_data[FirstSecond + link];
    assign sink_valid[FirstLink + link] = mux_valid[FirstLink + link] | mux_valid[FirstSecond + link];
  end

endmodule
