module brookite_dpd #(
    parameter MULTS_PER_TILE = 3
) (
    input         clk,
    input         cfg_clk,
    input         rst_n,

    input         cap_valid,
    output        cap_ready,
    input  [31:0] cap_obs,
    input  [31:0] cap_pd,

    output        coef_valid,
    input         coef_ready,
    output [4:0]  coef_index,
    output [35:0] coef_data,

    input  [7:0]  s_axi_awaddr,
    input  [2:0]  s_axi_awprot,
    input         s_axi_awvalid,
    output        s_axi_awready,
    input  [31:0] s_axi_wdata,
    input  [3:0]  s_axi_wstrb,
    input         s_axi_wvalid,
    output        s_axi_wready,
    output [1:0]  s_axi_bresp,
    output        s_axi_bvalid,
    input         s_axi_bready,
    input  [7:0]  s_axi_araddr,
    input  [2:0]  s_axi_arprot,
    input         s_axi_arvalid,
    output        s_axi_arready,
    output [31:0] s_axi_rdata,
    output [1:0]  s_axi_rresp,
    output        s_axi_rvalid,
    input         s_axi_rready,

    input         scan_en,
    input         scan_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    // MULTS_PER_TILE must equal the tile's own default, because the tiles are
    // hardened blocks and take no parameter from here
    // samples 50 cycles apart and the last tile write 60 cycles after value
    // 23 at four multipliers, scaled with the complex products per cycle
    localparam SPACING = (200 + MULTS_PER_TILE - 1) / MULTS_PER_TILE;
    localparam FOLD_DRAIN = SPACING + 10;

    // chains are stitched by the flow
    assign scan_out = 8'd0;

    // clocks and resets
    wire cfg_domain_clk;
    wire cfg_rst_n;
    wire clk_rst_n;
    wire [8:0] core_rst_n;
    wire core_reset_request;
    wire core_busy;
    wire core_in_reset;

    brookite_clock_mux u_cfg_clock_mux (
        .clk_0(cfg_clk),
        .clk_1(clk),
        .select(scan_mode),
        .clk_out(cfg_domain_clk)
    );

    brookite_reset_sync u_cfg_reset_sync (
        .clk(cfg_domain_clk),
        .rst_n(rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(cfg_rst_n)
    );

    brookite_reset_sync u_clk_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(clk_rst_n)
    );

    brookite_core_reset u_core_reset (
        .clk(clk),
        .rst_n(clk_rst_n),
        .pin_rst_n(rst_n),
        .scan_mode(scan_mode),
        .request(core_reset_request),
        .core_rst_n(core_rst_n),
        .in_reset(core_in_reset),
        .busy(core_busy)
    );

    // register file on the configuration clock
    wire [4:0]   acc_shift;
    wire [4:0]   block_shift;
    wire [4:0]   coef_shift;
    wire [15:0]  blocks;
    wire [229:0] terms;
    wire [11:0]  bank_address;
    wire         write_request;
    wire [1:0]   write_kind;
    wire [31:0]  write_payload;
    wire         write_done;
    wire         write_error;
    wire         read_request;
    wire [3:0]   read_select;
    wire         read_done;
    wire [31:0]  snapshot;
    wire [8:0]   status;
    wire [31:0]  bank_read_data;

    brookite_axi_registers #(
        .MULTS_PER_TILE(MULTS_PER_TILE)
    ) u_registers (
        .clk(cfg_domain_clk),
        .rst_n(cfg_rst_n),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .acc_shift(acc_shift),
        .block_shift(block_shift),
        .coef_shift(coef_shift),
        .blocks(blocks),
        .terms(terms),
        .bank_address(bank_address),
        .write_request(write_request),
        .write_kind(write_kind),
        .write_payload(write_payload),
        .write_done(write_done),
        .write_error(write_error),
        .read_request(read_request),
        .read_select(read_select),
        .read_done(read_done),
        .snapshot(snapshot),
        .status(status),
        .bank_read_data(bank_read_data)
    );

    // commands, status and counters on the core clock
    wire         arm_start;
    wire         fold_start;
    wire         fold_new_acc;
    wire         solve_start;
    wire         capture_armed;
    wire         fold_busy;
    wire         fold_done;
    wire         solve_busy;
    wire         solve_done;
    wire         bank_request;
    wire         bank_access;
    wire         bank_write;
    wire         bank_q;
    wire [2:0]   bank_tile;
    wire [7:0]   bank_word;
    wire [31:0]  bank_write_data;
    wire [127:0] bank_axi_read_data;
    wire         count_stall;
    wire         singular;
    wire         coef_saturated;
    wire [5:0]   tile_saturated;
    wire [8:0]   rotations;
    wire [7:0]   loop_max;

    brookite_control u_control (
        .clk(clk),
        .rst_n(clk_rst_n),
        .core_rst_n(core_rst_n[0]),
        .core_reset_request(core_reset_request),
        .core_busy(core_busy),
        .core_in_reset(core_in_reset),
        .write_request(write_request),
        .write_kind(write_kind),
        .write_payload(write_payload),
        .bank_address(bank_address),
        .write_done(write_done),
        .write_error(write_error),
        .read_request(read_request),
        .read_select(read_select),
        .read_done(read_done),
        .snapshot(snapshot),
        .bank_read_data(bank_read_data),
        .status(status),
        .arm_start(arm_start),
        .fold_start(fold_start),
        .fold_new_acc(fold_new_acc),
        .solve_start(solve_start),
        .capture_armed(capture_armed),
        .fold_busy(fold_busy),
        .solve_busy(solve_busy),
        .bank_request(bank_request),
        .bank_access(bank_access),
        .bank_write(bank_write),
        .bank_q(bank_q),
        .bank_tile(bank_tile),
        .bank_word(bank_word),
        .bank_write_data(bank_write_data),
        .bank_axi_read_data(bank_axi_read_data),
        .stall(count_stall),
        .fold_done(fold_done),
        .solve_done(solve_done),
        .singular(singular),
        .saturated((|tile_saturated) | coef_saturated),
        .rotations(rotations),
        .loop_max(loop_max)
    );

    // stall copies
    wire       starve;
    wire [5:0] tile_stall;
    wire       broadcast_stall;
    wire       fold_stall;
    wire       loop_stall;

    brookite_stall u_stall (
        .clk(clk),
        .rst_n(core_rst_n[0]),
        .starve(starve),
        .bank_request(bank_request),
        .tile_stall(tile_stall),
        .broadcast_stall(broadcast_stall),
        .fold_stall(fold_stall),
        .loop_stall(loop_stall),
        .count_stall(count_stall)
    );

    // capture buffers
    wire        sample_request;
    wire        sample_valid;
    wire [31:0] sample_obs;
    wire [31:0] sample_pd;
    wire        capture_enable;
    wire        capture_write;
    wire        capture_read;
    wire [8:0]  capture_address;
    wire [31:0] capture_obs_write_data;
    wire [31:0] capture_pd_write_data;
    wire [31:0] capture_obs_read_data;
    wire [31:0] capture_pd_read_data;
    wire        capture_ready;

    brookite_capture u_capture (
        .clk(clk),
        .rst_n(core_rst_n[0]),
        .scan_en(scan_en),
        .arm(arm_start),
        .armed(capture_armed),
        .cap_valid(cap_valid),
        .cap_ready(capture_ready),
        .cap_obs(cap_obs),
        .cap_pd(cap_pd),
        .sample_request(sample_request),
        .sample_valid(sample_valid),
        .sample_obs(sample_obs),
        .sample_pd(sample_pd),
        .sram_enable(capture_enable),
        .sram_write(capture_write),
        .sram_read(capture_read),
        .sram_address(capture_address),
        .sram_obs_write_data(capture_obs_write_data),
        .sram_pd_write_data(capture_pd_write_data),
        .sram_obs_read_data(capture_obs_read_data),
        .sram_pd_read_data(capture_pd_read_data)
    );

    // The capture clears at the first clk edge after rst_n falls, with its
    // core reset copy, but the port must refuse pairs from the fall on.
    assign cap_ready = capture_ready & clk_rst_n;

    brookite_sram_capture u_cap_obs (
        .clk(clk),
        .enable(capture_enable),
        .write(capture_write),
        .read(capture_read),
        .address(capture_address),
        .write_data(capture_obs_write_data),
        .read_data(capture_obs_read_data)
    );

    brookite_sram_capture u_cap_pd (
        .clk(clk),
        .enable(capture_enable),
        .write(capture_write),
        .read(capture_read),
        .address(capture_address),
        .write_data(capture_pd_write_data),
        .read_data(capture_pd_read_data)
    );

    // basis generator and fold control
    wire        broadcast_enable;
    wire        starve_enable;
    wire        launch;
    wire        finish;
    wire        bb_valid;
    wire        bb_first;
    wire [35:0] bb_data;
    wire        ctl_new_acc;

    brookite_basis #(
        .SPACING(SPACING)
    ) u_basis (
        .clk(clk),
        .rst_n(core_rst_n[2]),
        .freeze(broadcast_stall),
        .scan_en(scan_en),
        .start(fold_start),
        .blocks(blocks),
        .terms(terms),
        .sample_request(sample_request),
        .sample_valid(sample_valid),
        .sample_obs(sample_obs),
        .sample_pd(sample_pd),
        .broadcast_enable(broadcast_enable),
        .starve_enable(starve_enable),
        .launch(launch),
        .finish(finish),
        .starve(starve),
        .bb_valid(bb_valid),
        .bb_first(bb_first),
        .bb_data(bb_data)
    );

    brookite_fold #(
        .DRAIN(FOLD_DRAIN)
    ) u_fold (
        .clk(clk),
        .rst_n(core_rst_n[0]),
        .freeze(fold_stall),
        .start(fold_start),
        .new_acc(fold_new_acc),
        .blocks(blocks),
        .launch(launch),
        .finish(finish),
        .busy(fold_busy),
        .done(fold_done),
        .ctl_new_acc(ctl_new_acc),
        .broadcast_enable(broadcast_enable),
        .starve_enable(starve_enable)
    );

    // solve sequencer, prepare, boundary unit and back-substitution
    wire         prepare_start;
    wire         prepare_done;
    wire         bank_prepare;
    wire         bank_backsub;
    wire         ctl_solve;
    wire         boundary_start;
    wire [5:0]   pv_valid;
    wire [287:0] pv_data;
    wire [5:0]   pivot_chain_valid;
    wire [287:0] pivot_chain_data;
    wire         pivot_valid;
    wire [47:0]  pivot_data;
    wire         rotation_valid;
    wire [53:0]  rotation_data;
    wire         rb_valid;
    wire [53:0]  rb_data;
    wire         backsub_start;
    wire         backsub_done;
    wire         coef_taken;

    brookite_solve u_solve (
        .clk(clk),
        .rst_n(core_rst_n[1]),
        .freeze(loop_stall),
        .start(solve_start),
        .busy(solve_busy),
        .done(solve_done),
        .prepare_start(prepare_start),
        .prepare_done(prepare_done),
        .bank_prepare(bank_prepare),
        .bank_backsub(bank_backsub),
        .ctl_solve(ctl_solve),
        .boundary_start(boundary_start),
        .pv_valid({pivot_chain_valid[3], pivot_chain_valid[0]}),
        .pv_data({pivot_chain_data[144 +: 48], pivot_chain_data[0 +: 48]}),
        .pivot_valid(pivot_valid),
        .pivot_data(pivot_data),
        .rotation_valid(rotation_valid),
        .rotation_data(rotation_data),
        .rb_valid(rb_valid),
        .rb_data(rb_data),
        .backsub_start(backsub_start),
        .backsub_done(backsub_done),
        .coef_taken(coef_taken),
        .rotations(rotations),
        .loop_max(loop_max)
    );

    wire         prepare_read_valid;
    wire [2:0]   prepare_read_tile;
    wire [7:0]   prepare_read_address;
    wire         prepare_write_valid;
    wire [2:0]   prepare_write_tile;
    wire [7:0]   prepare_write_address;
    wire [31:0]  prepare_write_data_i;
    wire [31:0]  prepare_write_data_q;
    wire [31:0]  top_read_data_i;
    wire [31:0]  top_read_data_q;

    brookite_prepare u_prepare (
        .clk(clk),
        .rst_n(core_rst_n[1]),
        .freeze(loop_stall),
        .start(prepare_start),
        .block_shift(block_shift),
        .done(prepare_done),
        .read_valid(prepare_read_valid),
        .read_tile(prepare_read_tile),
        .read_address(prepare_read_address),
        .read_data_i(top_read_data_i),
        .read_data_q(top_read_data_q),
        .write_valid(prepare_write_valid),
        .write_tile(prepare_write_tile),
        .write_address(prepare_write_address),
        .write_data_i(prepare_write_data_i),
        .write_data_q(prepare_write_data_q)
    );

    wire [4:0]  inverse_index;
    wire [17:0] inverse_y;
    wire [4:0]  inverse_e;

    brookite_boundary u_boundary (
        .clk(clk),
        .rst_n(core_rst_n[1]),
        .freeze(loop_stall),
        .start(boundary_start),
        .pivot_valid(pivot_valid),
        .pivot_data(pivot_data),
        .rotation_valid(rotation_valid),
        .rotation_data(rotation_data),
        .inverse_index(inverse_index),
        .inverse_y(inverse_y),
        .inverse_e(inverse_e),
        .singular(singular),
        .rotations_done()
    );

    wire        backsub_read_valid;
    wire [2:0]  backsub_read_tile;
    wire [7:0]  backsub_read_address;
    wire        backsub_coef_valid;
    wire        backsub_coef_ready;
    wire [4:0]  backsub_coef_index;
    wire [35:0] backsub_coef_data;

    brookite_backsub u_backsub (
        .clk(clk),
        .rst_n(core_rst_n[1]),
        .freeze(loop_stall),
        .start(backsub_start),
        .coef_shift(coef_shift),
        .read_valid(backsub_read_valid),
        .read_tile(backsub_read_tile),
        .read_address(backsub_read_address),
        .read_data_i(top_read_data_i),
        .read_data_q(top_read_data_q),
        .inverse_index(inverse_index),
        .inverse_y(inverse_y),
        .inverse_e(inverse_e),
        .coef_valid(backsub_coef_valid),
        .coef_ready(backsub_coef_ready),
        .coef_index(backsub_coef_index),
        .coef_data(backsub_coef_data),
        .coef_saturated(coef_saturated),
        .done(backsub_done)
    );

    wire queue_coef_valid;

    brookite_coef_queue u_coef_queue (
        .clk(clk),
        .rst_n(core_rst_n[1]),
        .freeze(loop_stall),
        .in_valid(backsub_coef_valid),
        .in_ready(backsub_coef_ready),
        .in_index(backsub_coef_index),
        .in_data(backsub_coef_data),
        .coef_valid(queue_coef_valid),
        .coef_ready(coef_ready),
        .coef_index(coef_index),
        .coef_data(coef_data),
        .taken(coef_taken)
    );

    // offered coefficients are withdrawn as soon as rst_n falls
    assign coef_valid = queue_coef_valid & clk_rst_n;

    // top access to the banks
    wire [5:0]   top_read_enable;
    wire [7:0]   top_read_address;
    wire [5:0]   top_write_enable;
    wire [5:0]   top_read_select;
    wire [191:0] tile_read_data_i;
    wire [191:0] tile_read_data_q;
    wire [191:0] top_chain_i;
    wire [191:0] top_chain_q;
    wire [191:0] axi_chain_i;
    wire [191:0] axi_chain_q;

    brookite_bank_select u_bank_select (
        .bank_prepare(bank_prepare),
        .prepare_read_valid(prepare_read_valid),
        .prepare_read_tile(prepare_read_tile),
        .prepare_read_address(prepare_read_address),
        .backsub_read_valid(backsub_read_valid),
        .backsub_read_tile(backsub_read_tile),
        .backsub_read_address(backsub_read_address),
        .read_enable(top_read_enable),
        .read_select(top_read_select),
        .read_address(top_read_address),
        .row_read_data_i({top_chain_i[96 +: 32], top_chain_i[0 +: 32]}),
        .row_read_data_q({top_chain_q[96 +: 32], top_chain_q[0 +: 32]}),
        .read_data_i(top_read_data_i),
        .read_data_q(top_read_data_q),
        .write_valid(prepare_write_valid),
        .write_tile(prepare_write_tile),
        .write_enable(top_write_enable)
    );

    wire top_read = bank_prepare | bank_backsub;

    // AXI bank word or prepare write, on one bus to every bank
    wire [7:0]  top_word_address = bank_access ? bank_word : prepare_write_address;
    wire [31:0] top_word_data_i = bank_access ? bank_write_data : prepare_write_data_i;
    wire [31:0] top_word_data_q = bank_access ? bank_write_data : prepare_write_data_q;

    // one AXI read chain per channel, westmost tile last
    assign bank_axi_read_data = {axi_chain_q[96 +: 32], axi_chain_i[96 +: 32], axi_chain_q[0 +: 32], axi_chain_i[0 +: 32]};

    // column tile 0
    wire        bki_rd_en_0;
    wire [7:0]  bki_rd_addr_0;
    wire        bki_wr_en_0;
    wire [7:0]  bki_wr_addr_0;
    wire [31:0] bki_wr_data_0;
    wire        bkq_rd_en_0;
    wire [7:0]  bkq_rd_addr_0;
    wire        bkq_wr_en_0;
    wire [7:0]  bkq_wr_addr_0;
    wire [31:0] bkq_wr_data_0;
    wire        bank_i_a_enable_0;
    wire        bank_i_a_write_0;
    wire        bank_i_a_read_0;
    wire [7:0]  bank_i_a_address_0;
    wire [31:0] bank_i_a_write_data_0;
    wire [31:0] bank_i_a_read_data_0;
    wire        bank_i_b_enable_0;
    wire [7:0]  bank_i_b_address_0;
    wire [31:0] bank_i_b_read_data_0;
    wire        bank_q_a_enable_0;
    wire        bank_q_a_write_0;
    wire        bank_q_a_read_0;
    wire [7:0]  bank_q_a_address_0;
    wire [31:0] bank_q_a_write_data_0;
    wire [31:0] bank_q_a_read_data_0;
    wire        bank_q_b_enable_0;
    wire [7:0]  bank_q_b_address_0;
    wire [31:0] bank_q_b_read_data_0;

    brookite_tile u_tile_0 (
        .clk(clk),
        .rst_n(core_rst_n[3]),
        .ctl_tile(3'd0),
        .ctl_stall(tile_stall[0]),
        .ctl_acc_shift(acc_shift),
        .ctl_new_acc(ctl_new_acc),
        .ctl_solve(ctl_solve),
        .bb_valid(bb_valid),
        .bb_first(bb_first),
        .bb_data(bb_data),
        .rb_valid(rb_valid),
        .rb_data(rb_data),
        .pv_valid(pv_valid[0]),
        .pv_data(pv_data[0 +: 48]),
        .ctl_saturated(tile_saturated[0]),
        .bki_rd_en(bki_rd_en_0),
        .bki_rd_addr(bki_rd_addr_0),
        .bki_rd_data(tile_read_data_i[0 +: 32]),
        .bki_wr_en(bki_wr_en_0),
        .bki_wr_addr(bki_wr_addr_0),
        .bki_wr_data(bki_wr_data_0),
        .bkq_rd_en(bkq_rd_en_0),
        .bkq_rd_addr(bkq_rd_addr_0),
        .bkq_rd_data(tile_read_data_q[0 +: 32]),
        .bkq_wr_en(bkq_wr_en_0),
        .bkq_wr_addr(bkq_wr_addr_0),
        .bkq_wr_data(bkq_wr_data_0),
        .scan_en(scan_en),
        .scan_in(2'b00),
        .scan_out()
    );

    brookite_pivot_chain u_pivot_chain_0 (
        .pv_valid(pv_valid[0]),
        .pv_data(pv_data[0 +: 48]),
        .chain_valid_in(pivot_chain_valid[1]),
        .chain_data_in(pivot_chain_data[48 +: 48]),
        .chain_valid_out(pivot_chain_valid[0]),
        .chain_data_out(pivot_chain_data[0 +: 48])
    );

    brookite_bank_interface #(.Q_BANK(0)) u_bank_interface_i_0 (
        .clk(clk),
        .rst_n(core_rst_n[3]),
        .stall(tile_stall[0]),
        .freeze(loop_stall),
        .scan_en(scan_en),
        .tile_read(bki_rd_en_0),
        .tile_read_address(bki_rd_addr_0),
        .tile_write(bki_wr_en_0),
        .tile_write_address(bki_wr_addr_0),
        .tile_write_data(bki_wr_data_0),
        .read_data(tile_read_data_i[0 +: 32]),
        .top_read(top_read),
        .top_write(bank_prepare),
        .top_read_enable(top_read_enable[0]),
        .top_read_address(top_read_address),
        .top_write_enable(top_write_enable[0]),
        .top_write_address(top_word_address),
        .top_write_data(top_word_data_i),
        .top_select(top_read_select[0]),
        .top_chain_in(top_chain_i[32 +: 32]),
        .top_chain_out(top_chain_i[0 +: 32]),
        .axi_access(bank_access & (bank_tile == 3'd0)),
        .axi_q(bank_q),
        .axi_write(bank_write),
        .axi_chain_in(axi_chain_i[32 +: 32]),
        .axi_chain_out(axi_chain_i[0 +: 32]),
        .a_enable(bank_i_a_enable_0),
        .a_write(bank_i_a_write_0),
        .a_read(bank_i_a_read_0),
        .a_address(bank_i_a_address_0),
        .a_write_data(bank_i_a_write_data_0),
        .a_read_data(bank_i_a_read_data_0),
        .b_enable(bank_i_b_enable_0),
        .b_address(bank_i_b_address_0),
        .b_read_data(bank_i_b_read_data_0)
    );

    brookite_bank_interface #(.Q_BANK(1)) u_bank_interface_q_0 (
        .clk(clk),
        .rst_n(core_rst_n[3]),
        .stall(tile_stall[0]),
        .freeze(loop_stall),
        .scan_en(scan_en),
        .tile_read(bkq_rd_en_0),
        .tile_read_address(bkq_rd_addr_0),
        .tile_write(bkq_wr_en_0),
        .tile_write_address(bkq_wr_addr_0),
        .tile_write_data(bkq_wr_data_0),
        .read_data(tile_read_data_q[0 +: 32]),
        .top_read(top_read),
        .top_write(bank_prepare),
        .top_read_enable(top_read_enable[0]),
        .top_read_address(top_read_address),
        .top_write_enable(top_write_enable[0]),
        .top_write_address(top_word_address),
        .top_write_data(top_word_data_q),
        .top_select(top_read_select[0]),
        .top_chain_in(top_chain_q[32 +: 32]),
        .top_chain_out(top_chain_q[0 +: 32]),
        .axi_access(bank_access & (bank_tile == 3'd0)),
        .axi_q(bank_q),
        .axi_write(bank_write),
        .axi_chain_in(axi_chain_q[32 +: 32]),
        .axi_chain_out(axi_chain_q[0 +: 32]),
        .a_enable(bank_q_a_enable_0),
        .a_write(bank_q_a_write_0),
        .a_read(bank_q_a_read_0),
        .a_address(bank_q_a_address_0),
        .a_write_data(bank_q_a_write_data_0),
        .a_read_data(bank_q_a_read_data_0),
        .b_enable(bank_q_b_enable_0),
        .b_address(bank_q_b_address_0),
        .b_read_data(bank_q_b_read_data_0)
    );

    brookite_sram_bank u_bank_i_0 (
        .clk(clk),
        .a_enable(bank_i_a_enable_0),
        .a_write(bank_i_a_write_0),
        .a_read(bank_i_a_read_0),
        .a_address(bank_i_a_address_0),
        .a_write_data(bank_i_a_write_data_0),
        .a_read_data(bank_i_a_read_data_0),
        .b_enable(bank_i_b_enable_0),
        .b_address(bank_i_b_address_0),
        .b_read_data(bank_i_b_read_data_0)
    );

    brookite_sram_bank u_bank_q_0 (
        .clk(clk),
        .a_enable(bank_q_a_enable_0),
        .a_write(bank_q_a_write_0),
        .a_read(bank_q_a_read_0),
        .a_address(bank_q_a_address_0),
        .a_write_data(bank_q_a_write_data_0),
        .a_read_data(bank_q_a_read_data_0),
        .b_enable(bank_q_b_enable_0),
        .b_address(bank_q_b_address_0),
        .b_read_data(bank_q_b_read_data_0)
    );

    // column tile 1
    wire        bki_rd_en_1;
    wire [7:0]  bki_rd_addr_1;
    wire        bki_wr_en_1;
    wire [7:0]  bki_wr_addr_1;
    wire [31:0] bki_wr_data_1;
    wire        bkq_rd_en_1;
    wire [7:0]  bkq_rd_addr_1;
    wire        bkq_wr_en_1;
    wire [7:0]  bkq_wr_addr_1;
    wire [31:0] bkq_wr_data_1;
    wire        bank_i_a_enable_1;
    wire        bank_i_a_write_1;
    wire        bank_i_a_read_1;
    wire [7:0]  bank_i_a_address_1;
    wire [31:0] bank_i_a_write_data_1;
    wire [31:0] bank_i_a_read_data_1;
    wire        bank_i_b_enable_1;
    wire [7:0]  bank_i_b_address_1;
    wire [31:0] bank_i_b_read_data_1;
    wire        bank_q_a_enable_1;
    wire        bank_q_a_write_1;
    wire        bank_q_a_read_1;
    wire [7:0]  bank_q_a_address_1;
    wire [31:0] bank_q_a_write_data_1;
    wire [31:0] bank_q_a_read_data_1;
    wire        bank_q_b_enable_1;
    wire [7:0]  bank_q_b_address_1;
    wire [31:0] bank_q_b_read_data_1;

    brookite_tile u_tile_1 (
        .clk(clk),
        .rst_n(core_rst_n[4]),
        .ctl_tile(3'd1),
        .ctl_stall(tile_stall[1]),
        .ctl_acc_shift(acc_shift),
        .ctl_new_acc(ctl_new_acc),
        .ctl_solve(ctl_solve),
        .bb_valid(bb_valid),
        .bb_first(bb_first),
        .bb_data(bb_data),
        .rb_valid(rb_valid),
        .rb_data(rb_data),
        .pv_valid(pv_valid[1]),
        .pv_data(pv_data[48 +: 48]),
        .ctl_saturated(tile_saturated[1]),
        .bki_rd_en(bki_rd_en_1),
        .bki_rd_addr(bki_rd_addr_1),
        .bki_rd_data(tile_read_data_i[32 +: 32]),
        .bki_wr_en(bki_wr_en_1),
        .bki_wr_addr(bki_wr_addr_1),
        .bki_wr_data(bki_wr_data_1),
        .bkq_rd_en(bkq_rd_en_1),
        .bkq_rd_addr(bkq_rd_addr_1),
        .bkq_rd_data(tile_read_data_q[32 +: 32]),
        .bkq_wr_en(bkq_wr_en_1),
        .bkq_wr_addr(bkq_wr_addr_1),
        .bkq_wr_data(bkq_wr_data_1),
        .scan_en(scan_en),
        .scan_in(2'b00),
        .scan_out()
    );

    brookite_pivot_chain u_pivot_chain_1 (
        .pv_valid(pv_valid[1]),
        .pv_data(pv_data[48 +: 48]),
        .chain_valid_in(pivot_chain_valid[2]),
        .chain_data_in(pivot_chain_data[96 +: 48]),
        .chain_valid_out(pivot_chain_valid[1]),
        .chain_data_out(pivot_chain_data[48 +: 48])
    );

    brookite_bank_interface #(.Q_BANK(0)) u_bank_interface_i_1 (
        .clk(clk),
        .rst_n(core_rst_n[4]),
        .stall(tile_stall[1]),
        .freeze(loop_stall),
        .scan_en(scan_en),
        .tile_read(bki_rd_en_1),
        .tile_read_address(bki_rd_addr_1),
        .tile_write(bki_wr_en_1),
        .tile_write_address(bki_wr_addr_1),
        .tile_write_data(bki_wr_data_1),
        .read_data(tile_read_data_i[32 +: 32]),
        .top_read(top_read),
        .top_write(bank_prepare),
        .top_read_enable(top_read_enable[1]),
        .top_read_address(top_read_address),
        .top_write_enable(top_write_enable[1]),
        .top_write_address(top_word_address),
        .top_write_data(top_word_data_i),
        .top_select(top_read_select[1]),
        .top_chain_in(top_chain_i[64 +: 32]),
        .top_chain_out(top_chain_i[32 +: 32]),
        .axi_access(bank_access & (bank_tile == 3'd1)),
        .axi_q(bank_q),
        .axi_write(bank_write),
        .axi_chain_in(axi_chain_i[64 +: 32]),
        .axi_chain_out(axi_chain_i[32 +: 32]),
        .a_enable(bank_i_a_enable_1),
        .a_write(bank_i_a_write_1),
        .a_read(bank_i_a_read_1),
        .a_address(bank_i_a_address_1),
        .a_write_data(bank_i_a_write_data_1),
        .a_read_data(bank_i_a_read_data_1),
        .b_enable(bank_i_b_enable_1),
        .b_address(bank_i_b_address_1),
        .b_read_data(bank_i_b_read_data_1)
    );

    brookite_bank_interface #(.Q_BANK(1)) u_bank_interface_q_1 (
        .clk(clk),
        .rst_n(core_rst_n[4]),
        .stall(tile_stall[1]),
        .freeze(loop_stall),
        .scan_en(scan_en),
        .tile_read(bkq_rd_en_1),
        .tile_read_address(bkq_rd_addr_1),
        .tile_write(bkq_wr_en_1),
        .tile_write_address(bkq_wr_addr_1),
        .tile_write_data(bkq_wr_data_1),
        .read_data(tile_read_data_q[32 +: 32]),
        .top_read(top_read),
        .top_write(bank_prepare),
        .top_read_enable(top_read_enable[1]),
        .top_read_address(top_read_address),
        .top_write_enable(top_write_enable[1]),
        .top_write_address(top_word_address),
        .top_write_data(top_word_data_q),
        .top_select(top_read_select[1]),
        .top_chain_in(top_chain_q[64 +: 32]),
        .top_chain_out(top_chain_q[32 +: 32]),
        .axi_access(bank_access & (bank_tile == 3'd1)),
        .axi_q(bank_q),
        .axi_write(bank_write),
        .axi_chain_in(axi_chain_q[64 +: 32]),
        .axi_chain_out(axi_chain_q[32 +: 32]),
        .a_enable(bank_q_a_enable_1),
        .a_write(bank_q_a_write_1),
        .a_read(bank_q_a_read_1),
        .a_address(bank_q_a_address_1),
        .a_write_data(bank_q_a_write_data_1),
        .a_read_data(bank_q_a_read_data_1),
        .b_enable(bank_q_b_enable_1),
        .b_address(bank_q_b_address_1),
        .b_read_data(bank_q_b_read_data_1)
    );

    brookite_sram_bank u_bank_i_1 (
        .clk(clk),
        .a_enable(bank_i_a_enable_1),
        .a_write(bank_i_a_write_1),
        .a_read(bank_i_a_read_1),
        .a_address(bank_i_a_address_1),
        .a_write_data(bank_i_a_write_data_1),
        .a_read_data(bank_i_a_read_data_1),
        .b_enable(bank_i_b_enable_1),
        .b_address(bank_i_b_address_1),
        .b_read_data(bank_i_b_read_data_1)
    );

    brookite_sram_bank u_bank_q_1 (
        .clk(clk),
        .a_enable(bank_q_a_enable_1),
        .a_write(bank_q_a_write_1),
        .a_read(bank_q_a_read_1),
        .a_address(bank_q_a_address_1),
        .a_write_data(bank_q_a_write_data_1),
        .a_read_data(bank_q_a_read_data_1),
        .b_enable(bank_q_b_enable_1),
        .b_address(bank_q_b_address_1),
        .b_read_data(bank_q_b_read_data_1)
    );

    // column tile 2
    wire        bki_rd_en_2;
    wire [7:0]  bki_rd_addr_2;
    wire        bki_wr_en_2;
    wire [7:0]  bki_wr_addr_2;
    wire [31:0] bki_wr_data_2;
    wire        bkq_rd_en_2;
    wire [7:0]  bkq_rd_addr_2;
    wire        bkq_wr_en_2;
    wire [7:0]  bkq_wr_addr_2;
    wire [31:0] bkq_wr_data_2;
    wire        bank_i_a_enable_2;
    wire        bank_i_a_write_2;
    wire        bank_i_a_read_2;
    wire [7:0]  bank_i_a_address_2;
    wire [31:0] bank_i_a_write_data_2;
    wire [31:0] bank_i_a_read_data_2;
    wire        bank_i_b_enable_2;
    wire [7:0]  bank_i_b_address_2;
    wire [31:0] bank_i_b_read_data_2;
    wire        bank_q_a_enable_2;
    wire        bank_q_a_write_2;
    wire        bank_q_a_read_2;
    wire [7:0]  bank_q_a_address_2;
    wire [31:0] bank_q_a_write_data_2;
    wire [31:0] bank_q_a_read_data_2;
    wire        bank_q_b_enable_2;
    wire [7:0]  bank_q_b_address_2;
    wire [31:0] bank_q_b_read_data_2;

    brookite_tile u_tile_2 (
        .clk(clk),
        .rst_n(core_rst_n[5]),
        .ctl_tile(3'd2),
        .ctl_stall(tile_stall[2]),
        .ctl_acc_shift(acc_shift),
        .ctl_new_acc(ctl_new_acc),
        .ctl_solve(ctl_solve),
        .bb_valid(bb_valid),
        .bb_first(bb_first),
        .bb_data(bb_data),
        .rb_valid(rb_valid),
        .rb_data(rb_data),
        .pv_valid(pv_valid[2]),
        .pv_data(pv_data[96 +: 48]),
        .ctl_saturated(tile_saturated[2]),
        .bki_rd_en(bki_rd_en_2),
        .bki_rd_addr(bki_rd_addr_2),
        .bki_rd_data(tile_read_data_i[64 +: 32]),
        .bki_wr_en(bki_wr_en_2),
        .bki_wr_addr(bki_wr_addr_2),
        .bki_wr_data(bki_wr_data_2),
        .bkq_rd_en(bkq_rd_en_2),
        .bkq_rd_addr(bkq_rd_addr_2),
        .bkq_rd_data(tile_read_data_q[64 +: 32]),
        .bkq_wr_en(bkq_wr_en_2),
        .bkq_wr_addr(bkq_wr_addr_2),
        .bkq_wr_data(bkq_wr_data_2),
        .scan_en(scan_en),
        .scan_in(2'b00),
        .scan_out()
    );

    brookite_pivot_chain u_pivot_chain_2 (
        .pv_valid(pv_valid[2]),
        .pv_data(pv_data[96 +: 48]),
        .chain_valid_in(1'b0),
        .chain_data_in(48'd0),
        .chain_valid_out(pivot_chain_valid[2]),
        .chain_data_out(pivot_chain_data[96 +: 48])
    );

    brookite_bank_interface #(.Q_BANK(0)) u_bank_interface_i_2 (
        .clk(clk),
        .rst_n(core_rst_n[5]),
        .stall(tile_stall[2]),
        .freeze(loop_stall),
        .scan_en(scan_en),
        .tile_read(bki_rd_en_2),
        .tile_read_address(bki_rd_addr_2),
        .tile_write(bki_wr_en_2),
        .tile_write_address(bki_wr_addr_2),
        .tile_write_data(bki_wr_data_2),
        .read_data(tile_read_data_i[64 +: 32]),
        .top_read(top_read),
        .top_write(bank_prepare),
        .top_read_enable(top_read_enable[2]),
        .top_read_address(top_read_address),
        .top_write_enable(top_write_enable[2]),
        .top_write_address(top_word_address),
        .top_write_data(top_word_data_i),
        .top_select(top_read_select[2]),
        .top_chain_in(32'd0),
        .top_chain_out(top_chain_i[64 +: 32]),
        .axi_access(bank_access & (bank_tile == 3'd2)),
        .axi_q(bank_q),
        .axi_write(bank_write),
        .axi_chain_in(32'd0),
        .axi_chain_out(axi_chain_i[64 +: 32]),
        .a_enable(bank_i_a_enable_2),
        .a_write(bank_i_a_write_2),
        .a_read(bank_i_a_read_2),
        .a_address(bank_i_a_address_2),
        .a_write_data(bank_i_a_write_data_2),
        .a_read_data(bank_i_a_read_data_2),
        .b_enable(bank_i_b_enable_2),
        .b_address(bank_i_b_address_2),
        .b_read_data(bank_i_b_read_data_2)
    );

    brookite_bank_interface #(.Q_BANK(1)) u_bank_interface_q_2 (
        .clk(clk),
        .rst_n(core_rst_n[5]),
        .stall(tile_stall[2]),
        .freeze(loop_stall),
        .scan_en(scan_en),
        .tile_read(bkq_rd_en_2),
        .tile_read_address(bkq_rd_addr_2),
        .tile_write(bkq_wr_en_2),
        .tile_write_address(bkq_wr_addr_2),
        .tile_write_data(bkq_wr_data_2),
        .read_data(tile_read_data_q[64 +: 32]),
        .top_read(top_read),
        .top_write(bank_prepare),
        .top_read_enable(top_read_enable[2]),
        .top_read_address(top_read_address),
        .top_write_enable(top_write_enable[2]),
        .top_write_address(top_word_address),
        .top_write_data(top_word_data_q),
        .top_select(top_read_select[2]),
        .top_chain_in(32'd0),
        .top_chain_out(top_chain_q[64 +: 32]),
        .axi_access(bank_access & (bank_tile == 3'd2)),
        .axi_q(bank_q),
        .axi_write(bank_write),
        .axi_chain_in(32'd0),
        .axi_chain_out(axi_chain_q[64 +: 32]),
        .a_enable(bank_q_a_enable_2),
        .a_write(bank_q_a_write_2),
        .a_read(bank_q_a_read_2),
        .a_address(bank_q_a_address_2),
        .a_write_data(bank_q_a_write_data_2),
        .a_read_data(bank_q_a_read_data_2),
        .b_enable(bank_q_b_enable_2),
        .b_address(bank_q_b_address_2),
        .b_read_data(bank_q_b_read_data_2)
    );

    brookite_sram_bank u_bank_i_2 (
        .clk(clk),
        .a_enable(bank_i_a_enable_2),
        .a_write(bank_i_a_write_2),
        .a_read(bank_i_a_read_2),
        .a_address(bank_i_a_address_2),
        .a_write_data(bank_i_a_write_data_2),
        .a_read_data(bank_i_a_read_data_2),
        .b_enable(bank_i_b_enable_2),
        .b_address(bank_i_b_address_2),
        .b_read_data(bank_i_b_read_data_2)
    );

    brookite_sram_bank u_bank_q_2 (
        .clk(clk),
        .a_enable(bank_q_a_enable_2),
        .a_write(bank_q_a_write_2),
        .a_read(bank_q_a_read_2),
        .a_address(bank_q_a_address_2),
        .a_write_data(bank_q_a_write_data_2),
        .a_read_data(bank_q_a_read_data_2),
        .b_enable(bank_q_b_enable_2),
        .b_address(bank_q_b_address_2),
        .b_read_data(bank_q_b_read_data_2)
    );

    // column tile 3
    wire        bki_rd_en_3;
    wire [7:0]  bki_rd_addr_3;
    wire        bki_wr_en_3;
    wire [7:0]  bki_wr_addr_3;
    wire [31:0] bki_wr_data_3;
    wire        bkq_rd_en_3;
    wire [7:0]  bkq_rd_addr_3;
    wire        bkq_wr_en_3;
    wire [7:0]  bkq_wr_addr_3;
    wire [31:0] bkq_wr_data_3;
    wire        bank_i_a_enable_3;
    wire        bank_i_a_write_3;
    wire        bank_i_a_read_3;
    wire [7:0]  bank_i_a_address_3;
    wire [31:0] bank_i_a_write_data_3;
    wire [31:0] bank_i_a_read_data_3;
    wire        bank_i_b_enable_3;
    wire [7:0]  bank_i_b_address_3;
    wire [31:0] bank_i_b_read_data_3;
    wire        bank_q_a_enable_3;
    wire        bank_q_a_write_3;
    wire        bank_q_a_read_3;
    wire [7:0]  bank_q_a_address_3;
    wire [31:0] bank_q_a_write_data_3;
    wire [31:0] bank_q_a_read_data_3;
    wire        bank_q_b_enable_3;
    wire [7:0]  bank_q_b_address_3;
    wire [31:0] bank_q_b_read_data_3;

    brookite_tile u_tile_3 (
        .clk(clk),
        .rst_n(core_rst_n[6]),
        .ctl_tile(3'd3),
        .ctl_stall(tile_stall[3]),
        .ctl_acc_shift(acc_shift),
        .ctl_new_acc(ctl_new_acc),
        .ctl_solve(ctl_solve),
        .bb_valid(bb_valid),
        .bb_first(bb_first),
        .bb_data(bb_data),
        .rb_valid(rb_valid),
        .rb_data(rb_data),
        .pv_valid(pv_valid[3]),
        .pv_data(pv_data[144 +: 48]),
        .ctl_saturated(tile_saturated[3]),
        .bki_rd_en(bki_rd_en_3),
        .bki_rd_addr(bki_rd_addr_3),
        .bki_rd_data(tile_read_data_i[96 +: 32]),
        .bki_wr_en(bki_wr_en_3),
        .bki_wr_addr(bki_wr_addr_3),
        .bki_wr_data(bki_wr_data_3),
        .bkq_rd_en(bkq_rd_en_3),
        .bkq_rd_addr(bkq_rd_addr_3),
        .bkq_rd_data(tile_read_data_q[96 +: 32]),
        .bkq_wr_en(bkq_wr_en_3),
        .bkq_wr_addr(bkq_wr_addr_3),
        .bkq_wr_data(bkq_wr_data_3),
        .scan_en(scan_en),
        .scan_in(2'b00),
        .scan_out()
    );

    brookite_pivot_chain u_pivot_chain_3 (
        .pv_valid(pv_valid[3]),
        .pv_data(pv_data[144 +: 48]),
        .chain_valid_in(pivot_chain_valid[4]),
        .chain_data_in(pivot_chain_data[192 +: 48]),
        .chain_valid_out(pivot_chain_valid[3]),
        .chain_data_out(pivot_chain_data[144 +: 48])
    );

    brookite_bank_interface #(.Q_BANK(0)) u_bank_interface_i_3 (
        .clk(clk),
        .rst_n(core_rst_n[6]),
        .stall(tile_stall[3]),
        .freeze(loop_stall),
        .scan_en(scan_en),
        .tile_read(bki_rd_en_3),
        .tile_read_address(bki_rd_addr_3),
        .tile_write(bki_wr_en_3),
        .tile_write_address(bki_wr_addr_3),
        .tile_write_data(bki_wr_data_3),
        .read_data(tile_read_data_i[96 +: 32]),
        .top_read(top_read),
        .top_write(bank_prepare),
        .top_read_enable(top_read_enable[3]),
        .top_read_address(top_read_address),
        .top_write_enable(top_write_enable[3]),
        .top_write_address(top_word_address),
        .top_write_data(top_word_data_i),
        .top_select(top_read_select[3]),
        .top_chain_in(top_chain_i[128 +: 32]),
        .top_chain_out(top_chain_i[96 +: 32]),
        .axi_access(bank_access & (bank_tile == 3'd3)),
        .axi_q(bank_q),
        .axi_write(bank_write),
        .axi_chain_in(axi_chain_i[128 +: 32]),
        .axi_chain_out(axi_chain_i[96 +: 32]),
        .a_enable(bank_i_a_enable_3),
        .a_write(bank_i_a_write_3),
        .a_read(bank_i_a_read_3),
        .a_address(bank_i_a_address_3),
        .a_write_data(bank_i_a_write_data_3),
        .a_read_data(bank_i_a_read_data_3),
        .b_enable(bank_i_b_enable_3),
        .b_address(bank_i_b_address_3),
        .b_read_data(bank_i_b_read_data_3)
    );

    brookite_bank_interface #(.Q_BANK(1)) u_bank_interface_q_3 (
        .clk(clk),
        .rst_n(core_rst_n[6]),
        .stall(tile_stall[3]),
        .freeze(loop_stall),
        .scan_en(scan_en),
        .tile_read(bkq_rd_en_3),
        .tile_read_address(bkq_rd_addr_3),
        .tile_write(bkq_wr_en_3),
        .tile_write_address(bkq_wr_addr_3),
        .tile_write_data(bkq_wr_data_3),
        .read_data(tile_read_data_q[96 +: 32]),
        .top_read(top_read),
        .top_write(bank_prepare),
        .top_read_enable(top_read_enable[3]),
        .top_read_address(top_read_address),
        .top_write_enable(top_write_enable[3]),
        .top_write_address(top_word_address),
        .top_write_data(top_word_data_q),
        .top_select(top_read_select[3]),
        .top_chain_in(top_chain_q[128 +: 32]),
        .top_chain_out(top_chain_q[96 +: 32]),
        .axi_access(bank_access & (bank_tile == 3'd3)),
        .axi_q(bank_q),
        .axi_write(bank_write),
        .axi_chain_in(axi_chain_q[128 +: 32]),
        .axi_chain_out(axi_chain_q[96 +: 32]),
        .a_enable(bank_q_a_enable_3),
        .a_write(bank_q_a_write_3),
        .a_read(bank_q_a_read_3),
        .a_address(bank_q_a_address_3),
        .a_write_data(bank_q_a_write_data_3),
        .a_read_data(bank_q_a_read_data_3),
        .b_enable(bank_q_b_enable_3),
        .b_address(bank_q_b_address_3),
        .b_read_data(bank_q_b_read_data_3)
    );

    brookite_sram_bank u_bank_i_3 (
        .clk(clk),
        .a_enable(bank_i_a_enable_3),
        .a_write(bank_i_a_write_3),
        .a_read(bank_i_a_read_3),
        .a_address(bank_i_a_address_3),
        .a_write_data(bank_i_a_write_data_3),
        .a_read_data(bank_i_a_read_data_3),
        .b_enable(bank_i_b_enable_3),
        .b_address(bank_i_b_address_3),
        .b_read_data(bank_i_b_read_data_3)
    );

    brookite_sram_bank u_bank_q_3 (
        .clk(clk),
        .a_enable(bank_q_a_enable_3),
        .a_write(bank_q_a_write_3),
        .a_read(bank_q_a_read_3),
        .a_address(bank_q_a_address_3),
        .a_write_data(bank_q_a_write_data_3),
        .a_read_data(bank_q_a_read_data_3),
        .b_enable(bank_q_b_enable_3),
        .b_address(bank_q_b_address_3),
        .b_read_data(bank_q_b_read_data_3)
    );

    // column tile 4
    wire        bki_rd_en_4;
    wire [7:0]  bki_rd_addr_4;
    wire        bki_wr_en_4;
    wire [7:0]  bki_wr_addr_4;
    wire [31:0] bki_wr_data_4;
    wire        bkq_rd_en_4;
    wire [7:0]  bkq_rd_addr_4;
    wire        bkq_wr_en_4;
    wire [7:0]  bkq_wr_addr_4;
    wire [31:0] bkq_wr_data_4;
    wire        bank_i_a_enable_4;
    wire        bank_i_a_write_4;
    wire        bank_i_a_read_4;
    wire [7:0]  bank_i_a_address_4;
    wire [31:0] bank_i_a_write_data_4;
    wire [31:0] bank_i_a_read_data_4;
    wire        bank_i_b_enable_4;
    wire [7:0]  bank_i_b_address_4;
    wire [31:0] bank_i_b_read_data_4;
    wire        bank_q_a_enable_4;
    wire        bank_q_a_write_4;
    wire        bank_q_a_read_4;
    wire [7:0]  bank_q_a_address_4;
    wire [31:0] bank_q_a_write_data_4;
    wire [31:0] bank_q_a_read_data_4;
    wire        bank_q_b_enable_4;
    wire [7:0]  bank_q_b_address_4;
    wire [31:0] bank_q_b_read_data_4;

    brookite_tile u_tile_4 (
        .clk(clk),
        .rst_n(core_rst_n[7]),
        .ctl_tile(3'd4),
        .ctl_stall(tile_stall[4]),
        .ctl_acc_shift(acc_shift),
        .ctl_new_acc(ctl_new_acc),
        .ctl_solve(ctl_solve),
        .bb_valid(bb_valid),
        .bb_first(bb_first),
        .bb_data(bb_data),
        .rb_valid(rb_valid),
        .rb_data(rb_data),
        .pv_valid(pv_valid[4]),
        .pv_data(pv_data[192 +: 48]),
        .ctl_saturated(tile_saturated[4]),
        .bki_rd_en(bki_rd_en_4),
        .bki_rd_addr(bki_rd_addr_4),
        .bki_rd_data(tile_read_data_i[128 +: 32]),
        .bki_wr_en(bki_wr_en_4),
        .bki_wr_addr(bki_wr_addr_4),
        .bki_wr_data(bki_wr_data_4),
        .bkq_rd_en(bkq_rd_en_4),
        .bkq_rd_addr(bkq_rd_addr_4),
        .bkq_rd_data(tile_read_data_q[128 +: 32]),
        .bkq_wr_en(bkq_wr_en_4),
        .bkq_wr_addr(bkq_wr_addr_4),
        .bkq_wr_data(bkq_wr_data_4),
        .scan_en(scan_en),
        .scan_in(2'b00),
        .scan_out()
    );

    brookite_pivot_chain u_pivot_chain_4 (
        .pv_valid(pv_valid[4]),
        .pv_data(pv_data[192 +: 48]),
        .chain_valid_in(pivot_chain_valid[5]),
        .chain_data_in(pivot_chain_data[240 +: 48]),
        .chain_valid_out(pivot_chain_valid[4]),
        .chain_data_out(pivot_chain_data[192 +: 48])
    );

    brookite_bank_interface #(.Q_BANK(0)) u_bank_interface_i_4 (
        .clk(clk),
        .rst_n(core_rst_n[7]),
        .stall(tile_stall[4]),
        .freeze(loop_stall),
        .scan_en(scan_en),
        .tile_read(bki_rd_en_4),
        .tile_read_address(bki_rd_addr_4),
        .tile_write(bki_wr_en_4),
        .tile_write_address(bki_wr_addr_4),
        .tile_write_data(bki_wr_data_4),
        .read_data(tile_read_data_i[128 +: 32]),
        .top_read(top_read),
        .top_write(bank_prepare),
        .top_read_enable(top_read_enable[4]),
        .top_read_address(top_read_address),
        .top_write_enable(top_write_enable[4]),
        .top_write_address(top_word_address),
        .top_write_data(top_word_data_i),
        .top_select(top_read_select[4]),
        .top_chain_in(top_chain_i[160 +: 32]),
        .top_chain_out(top_chain_i[128 +: 32]),
        .axi_access(bank_access & (bank_tile == 3'd4)),
        .axi_q(bank_q),
        .axi_write(bank_write),
        .axi_chain_in(axi_chain_i[160 +: 32]),
        .axi_chain_out(axi_chain_i[128 +: 32]),
        .a_enable(bank_i_a_enable_4),
        .a_write(bank_i_a_write_4),
        .a_read(bank_i_a_read_4),
        .a_address(bank_i_a_address_4),
        .a_write_data(bank_i_a_write_data_4),
        .a_read_data(bank_i_a_read_data_4),
        .b_enable(bank_i_b_enable_4),
        .b_address(bank_i_b_address_4),
        .b_read_data(bank_i_b_read_data_4)
    );

    brookite_bank_interface #(.Q_BANK(1)) u_bank_interface_q_4 (
        .clk(clk),
        .rst_n(core_rst_n[7]),
        .stall(tile_stall[4]),
        .freeze(loop_stall),
        .scan_en(scan_en),
        .tile_read(bkq_rd_en_4),
        .tile_read_address(bkq_rd_addr_4),
        .tile_write(bkq_wr_en_4),
        .tile_write_address(bkq_wr_addr_4),
        .tile_write_data(bkq_wr_data_4),
        .read_data(tile_read_data_q[128 +: 32]),
        .top_read(top_read),
        .top_write(bank_prepare),
        .top_read_enable(top_read_enable[4]),
        .top_read_address(top_read_address),
        .top_write_enable(top_write_enable[4]),
        .top_write_address(top_word_address),
        .top_write_data(top_word_data_q),
        .top_select(top_read_select[4]),
        .top_chain_in(top_chain_q[160 +: 32]),
        .top_chain_out(top_chain_q[128 +: 32]),
        .axi_access(bank_access & (bank_tile == 3'd4)),
        .axi_q(bank_q),
        .axi_write(bank_write),
        .axi_chain_in(axi_chain_q[160 +: 32]),
        .axi_chain_out(axi_chain_q[128 +: 32]),
        .a_enable(bank_q_a_enable_4),
        .a_write(bank_q_a_write_4),
        .a_read(bank_q_a_read_4),
        .a_address(bank_q_a_address_4),
        .a_write_data(bank_q_a_write_data_4),
        .a_read_data(bank_q_a_read_data_4),
        .b_enable(bank_q_b_enable_4),
        .b_address(bank_q_b_address_4),
        .b_read_data(bank_q_b_read_data_4)
    );

    brookite_sram_bank u_bank_i_4 (
        .clk(clk),
        .a_enable(bank_i_a_enable_4),
        .a_write(bank_i_a_write_4),
        .a_read(bank_i_a_read_4),
        .a_address(bank_i_a_address_4),
        .a_write_data(bank_i_a_write_data_4),
        .a_read_data(bank_i_a_read_data_4),
        .b_enable(bank_i_b_enable_4),
        .b_address(bank_i_b_address_4),
        .b_read_data(bank_i_b_read_data_4)
    );

    brookite_sram_bank u_bank_q_4 (
        .clk(clk),
        .a_enable(bank_q_a_enable_4),
        .a_write(bank_q_a_write_4),
        .a_read(bank_q_a_read_4),
        .a_address(bank_q_a_address_4),
        .a_write_data(bank_q_a_write_data_4),
        .a_read_data(bank_q_a_read_data_4),
        .b_enable(bank_q_b_enable_4),
        .b_address(bank_q_b_address_4),
        .b_read_data(bank_q_b_read_data_4)
    );

    // column tile 5
    wire        bki_rd_en_5;
    wire [7:0]  bki_rd_addr_5;
    wire        bki_wr_en_5;
    wire [7:0]  bki_wr_addr_5;
    wire [31:0] bki_wr_data_5;
    wire        bkq_rd_en_5;
    wire [7:0]  bkq_rd_addr_5;
    wire        bkq_wr_en_5;
    wire [7:0]  bkq_wr_addr_5;
    wire [31:0] bkq_wr_data_5;
    wire        bank_i_a_enable_5;
    wire        bank_i_a_write_5;
    wire        bank_i_a_read_5;
    wire [7:0]  bank_i_a_address_5;
    wire [31:0] bank_i_a_write_data_5;
    wire [31:0] bank_i_a_read_data_5;
    wire        bank_i_b_enable_5;
    wire [7:0]  bank_i_b_address_5;
    wire [31:0] bank_i_b_read_data_5;
    wire        bank_q_a_enable_5;
    wire        bank_q_a_write_5;
    wire        bank_q_a_read_5;
    wire [7:0]  bank_q_a_address_5;
    wire [31:0] bank_q_a_write_data_5;
    wire [31:0] bank_q_a_read_data_5;
    wire        bank_q_b_enable_5;
    wire [7:0]  bank_q_b_address_5;
    wire [31:0] bank_q_b_read_data_5;

    brookite_tile u_tile_5 (
        .clk(clk),
        .rst_n(core_rst_n[8]),
        .ctl_tile(3'd5),
        .ctl_stall(tile_stall[5]),
        .ctl_acc_shift(acc_shift),
        .ctl_new_acc(ctl_new_acc),
        .ctl_solve(ctl_solve),
        .bb_valid(bb_valid),
        .bb_first(bb_first),
        .bb_data(bb_data),
        .rb_valid(rb_valid),
        .rb_data(rb_data),
        .pv_valid(pv_valid[5]),
        .pv_data(pv_data[240 +: 48]),
        .ctl_saturated(tile_saturated[5]),
        .bki_rd_en(bki_rd_en_5),
        .bki_rd_addr(bki_rd_addr_5),
        .bki_rd_data(tile_read_data_i[160 +: 32]),
        .bki_wr_en(bki_wr_en_5),
        .bki_wr_addr(bki_wr_addr_5),
        .bki_wr_data(bki_wr_data_5),
        .bkq_rd_en(bkq_rd_en_5),
        .bkq_rd_addr(bkq_rd_addr_5),
        .bkq_rd_data(tile_read_data_q[160 +: 32]),
        .bkq_wr_en(bkq_wr_en_5),
        .bkq_wr_addr(bkq_wr_addr_5),
        .bkq_wr_data(bkq_wr_data_5),
        .scan_en(scan_en),
        .scan_in(2'b00),
        .scan_out()
    );

    brookite_pivot_chain u_pivot_chain_5 (
        .pv_valid(pv_valid[5]),
        .pv_data(pv_data[240 +: 48]),
        .chain_valid_in(1'b0),
        .chain_data_in(48'd0),
        .chain_valid_out(pivot_chain_valid[5]),
        .chain_data_out(pivot_chain_data[240 +: 48])
    );

    brookite_bank_interface #(.Q_BANK(0)) u_bank_interface_i_5 (
        .clk(clk),
        .rst_n(core_rst_n[8]),
        .stall(tile_stall[5]),
        .freeze(loop_stall),
        .scan_en(scan_en),
        .tile_read(bki_rd_en_5),
        .tile_read_address(bki_rd_addr_5),
        .tile_write(bki_wr_en_5),
        .tile_write_address(bki_wr_addr_5),
        .tile_write_data(bki_wr_data_5),
        .read_data(tile_read_data_i[160 +: 32]),
        .top_read(top_read),
        .top_write(bank_prepare),
        .top_read_enable(top_read_enable[5]),
        .top_read_address(top_read_address),
        .top_write_enable(top_write_enable[5]),
        .top_write_address(top_word_address),
        .top_write_data(top_word_data_i),
        .top_select(top_read_select[5]),
        .top_chain_in(32'd0),
        .top_chain_out(top_chain_i[160 +: 32]),
        .axi_access(bank_access & (bank_tile == 3'd5)),
        .axi_q(bank_q),
        .axi_write(bank_write),
        .axi_chain_in(32'd0),
        .axi_chain_out(axi_chain_i[160 +: 32]),
        .a_enable(bank_i_a_enable_5),
        .a_write(bank_i_a_write_5),
        .a_read(bank_i_a_read_5),
        .a_address(bank_i_a_address_5),
        .a_write_data(bank_i_a_write_data_5),
        .a_read_data(bank_i_a_read_data_5),
        .b_enable(bank_i_b_enable_5),
        .b_address(bank_i_b_address_5),
        .b_read_data(bank_i_b_read_data_5)
    );

    brookite_bank_interface #(.Q_BANK(1)) u_bank_interface_q_5 (
        .clk(clk),
        .rst_n(core_rst_n[8]),
        .stall(tile_stall[5]),
        .freeze(loop_stall),
        .scan_en(scan_en),
        .tile_read(bkq_rd_en_5),
        .tile_read_address(bkq_rd_addr_5),
        .tile_write(bkq_wr_en_5),
        .tile_write_address(bkq_wr_addr_5),
        .tile_write_data(bkq_wr_data_5),
        .read_data(tile_read_data_q[160 +: 32]),
        .top_read(top_read),
        .top_write(bank_prepare),
        .top_read_enable(top_read_enable[5]),
        .top_read_address(top_read_address),
        .top_write_enable(top_write_enable[5]),
        .top_write_address(top_word_address),
        .top_write_data(top_word_data_q),
        .top_select(top_read_select[5]),
        .top_chain_in(32'd0),
        .top_chain_out(top_chain_q[160 +: 32]),
        .axi_access(bank_access & (bank_tile == 3'd5)),
        .axi_q(bank_q),
        .axi_write(bank_write),
        .axi_chain_in(32'd0),
        .axi_chain_out(axi_chain_q[160 +: 32]),
        .a_enable(bank_q_a_enable_5),
        .a_write(bank_q_a_write_5),
        .a_read(bank_q_a_read_5),
        .a_address(bank_q_a_address_5),
        .a_write_data(bank_q_a_write_data_5),
        .a_read_data(bank_q_a_read_data_5),
        .b_enable(bank_q_b_enable_5),
        .b_address(bank_q_b_address_5),
        .b_read_data(bank_q_b_read_data_5)
    );

    brookite_sram_bank u_bank_i_5 (
        .clk(clk),
        .a_enable(bank_i_a_enable_5),
        .a_write(bank_i_a_write_5),
        .a_read(bank_i_a_read_5),
        .a_address(bank_i_a_address_5),
        .a_write_data(bank_i_a_write_data_5),
        .a_read_data(bank_i_a_read_data_5),
        .b_enable(bank_i_b_enable_5),
        .b_address(bank_i_b_address_5),
        .b_read_data(bank_i_b_read_data_5)
    );

    brookite_sram_bank u_bank_q_5 (
        .clk(clk),
        .a_enable(bank_q_a_enable_5),
        .a_write(bank_q_a_write_5),
        .a_read(bank_q_a_read_5),
        .a_address(bank_q_a_address_5),
        .a_write_data(bank_q_a_write_data_5),
        .a_read_data(bank_q_a_read_data_5),
        .b_enable(bank_q_b_enable_5),
        .b_address(bank_q_b_address_5),
        .b_read_data(bank_q_b_read_data_5)
    );

endmodule
