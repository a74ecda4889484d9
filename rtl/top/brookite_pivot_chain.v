module brookite_pivot_chain (
    input         pv_valid,
    input  [47:0] pv_data,
    input         chain_valid_in,
    input  [47:0] chain_data_in,
    output        chain_valid_out,
    output [47:0] chain_data_out
);

    // one tile returns a pivot at a time, so its word joins the row's chain
    assign chain_valid_out = chain_valid_in | pv_valid;
    assign chain_data_out = chain_data_in | (pv_data & {48{pv_valid}});

endmodule
