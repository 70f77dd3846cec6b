// Search for the lowest marked slot.
module wfb_ring_lowest (
  input  logic [255:0] marked,
  output logic         found,
  output logic [7:0]   index
);

  // PRIORITY TREE
  for (genvar level = 0; level <= 8; level++) begin : g_level
    localparam int NODES = 256 >> level;

    logic [NODES-1:0] any;
    logic [7:0]       position [NODES];

    if (level == 0) begin : g_leaf
      assign any = marked;
      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign position[node] = '0;
      end
    end else begin : g_merge
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic low_any;

        assign low_any = g_level[level-1].any[2*node];
        assign any[node] = low_any || g_level[level-1].any[2*node+1];
        assign position[node] = low_any ? g_level[level-1].position[2*node]
                                        : g_level[level-1].position[2*node+1] | 8'(1 << (level - 1));
      end
    end
  end

  assign found = g_level[8].any[0];
  assign index = g_level[8].position[0];

endmodule
