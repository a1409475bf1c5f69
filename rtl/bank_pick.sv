module bank_pick #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  output logic             found,
  output logic [6:0]       index,
  output logic [WIDTH-1:0] grant
);
  localparam int LEVELS = $clog2(WIDTH);
  localparam int SIZE = 1 << LEVELS;

  logic       node_found [1:2*SIZE-1];
  logic [6:0] node_index [1:2*SIZE-1];

  // leaves
  for (genvar leaf = 0; leaf < SIZE; leaf++) begin : g_leaf
    if (leaf < WIDTH) begin : g_used
      assign node_found[SIZE+leaf] = request[leaf];
    end else begin : g_pad
      assign node_found[SIZE+leaf] = 1'b0;
    end
    assign node_index[SIZE+leaf] = '0;
  end

  // lower index wins at each node
  for (genvar node = 1; node < SIZE; node++) begin : g_node
    localparam int DEPTH = $clog2(node + 1) - 1;
    localparam logic [6:0] RIGHT = 7'(1 << (LEVELS - 1 - DEPTH));
    assign node_found[node] = node_found[2*node] | node_found[2*node+1];
    assign node_index[node] = node_found[2*node] ? node_index[2*node] : (node_index[2*node+1] | RIGHT);
  end

  assign found = node_found[1];
  assign index = node_index[1];

  for (genvar i = 0; i < WIDTH; i++) begin : g_grant
    assign grant[i] = found && index == 7'(i);
  end
endmodule
