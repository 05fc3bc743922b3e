// Lowest request and its data

module rdc_select_first #(
  parameter int INDEX_BITS = 7,
  parameter int DATA_BITS = 8
) (
  input  logic [(1 << INDEX_BITS)-1:0]           request,
  input  logic [(1 << INDEX_BITS)*DATA_BITS-1:0] data,
  output logic                                   found,
  output logic [INDEX_BITS-1:0]                  index,
  output logic [DATA_BITS-1:0]                   chosen
);

  // Carry each node's data along with its index, so that the data leaves as early as the index.
  for (genvar k = 1; k <= INDEX_BITS; k++) begin : level
    logic [(1 << (INDEX_BITS - k))-1:0] node_found;
    logic [k-1:0]                       node_index [1 << (INDEX_BITS - k)];
    logic [DATA_BITS-1:0]               node_data [1 << (INDEX_BITS - k)];

    for (genvar n = 0; n < (1 << (INDEX_BITS - k)); n++) begin : node
      if (k == 1) begin : leaf
        assign node_found[n] = request[2*n] | request[2*n+1];
        assign node_index[n] = ~request[2*n];
        assign node_data[n] = request[2*n] ? data[2*n*DATA_BITS +: DATA_BITS] : data[(2*n+1)*DATA_BITS +: DATA_BITS];
      end else begin : inner
        logic low_found;

        assign low_found = level[k-1].node_found[2*n];
        assign node_found[n] = low_found | level[k-1].node_found[2*n+1];
        assign node_index[n] = low_found ? {1'b0, level[k-1].node_index[2*n]} : {1'b1, level[k-1].node_index[2*n+1]};
        assign node_data[n] = low_found ? level[k-1].node_data[2*n] : level[k-1].node_data[2*n+1];
      end
    end
  end

  assign found = level[INDEX_BITS].node_found[0];
  assign index = level[INDEX_BITS].node_index[0];
  assign chosen = level[INDEX_BITS].node_data[0];

endmodule
