`timescale 1ns/1ps

module brookite_dpd_tb;

  localparam int TERMS = 23;
  localparam int BLOCK_SAMPLES = 512;
  localparam int MAX_BLOCKS = 8;
  localparam int REGION0_WORDS = 1536;
  localparam int ROTATIONS = 276;

  localparam logic [7:0] REG_CMD = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_SHIFT = 8'h08;
  localparam logic [7:0] REG_BLOCKS = 8'h0c;
  localparam logic [7:0] REG_FOLD_CYCLES = 8'h10;
  localparam logic [7:0] REG_SOLVE_CYCLES = 8'h14;
  localparam logic [7:0] REG_STALL_CYCLES = 8'h18;
  localparam logic [7:0] REG_LOOP_MAX = 8'h1c;
  localparam logic [7:0] REG_BANK_ADDR = 8'h20;
  localparam logic [7:0] REG_BANK_WDATA = 8'h24;
  localparam logic [7:0] REG_BANK_RDATA = 8'h28;
  localparam logic [7:0] REG_ROTATIONS = 8'h2c;
  localparam logic [7:0] REG_CONFIG = 8'h30;
  localparam logic [7:0] REG_TERM = 8'h80;

  localparam logic [31:0] CMD_ARM = 32'h01;
  localparam logic [31:0] CMD_FOLD = 32'h02;
  localparam logic [31:0] CMD_SOLVE = 32'h04;
  localparam logic [31:0] CMD_NEW_ACC = 32'h08;
  localparam logic [31:0] CMD_CORE_RESET = 32'h10;

  localparam logic [31:0] ST_ARMED = 32'h001;
  localparam logic [31:0] ST_FOLD_BUSY = 32'h002;
  localparam logic [31:0] ST_SOLVE_BUSY = 32'h004;
  localparam logic [31:0] ST_FOLD_DONE = 32'h008;
  localparam logic [31:0] ST_SOLVE_DONE = 32'h010;
  localparam logic [31:0] ST_SATURATION = 32'h020;
  localparam logic [31:0] ST_SINGULAR = 32'h040;
  localparam logic [31:0] ST_COMMAND_ERROR = 32'h080;
  localparam logic [31:0] ST_CORE_RESET = 32'h100;
  localparam logic [31:0] ST_STICKY = 32'h0f8;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABORTED = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STRETCH = 3;
  localparam int READY_HOLD = 4;

  // the bench's own cycle counts may differ from the counters by the command
  // crossing and, for the fold, by the status polling interval
  localparam longint FOLD_TOLERANCE = 32;
  localparam longint SOLVE_TOLERANCE = 8;
  localparam longint AXI_TIMEOUT = 4000;

  // an armed capture may wait for a whole block of the fold before it opens,
  // which takes at most 36,000 cycles at three multipliers
  localparam longint OPEN_TIMEOUT = 40000;

  // the fold reads sample n only after value 23 of sample n - READ_AHEAD has
  // gone out on bb_, which bounds how early a capture armed in a fold opens
  localparam int READ_AHEAD = 3;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cap_valid;
  logic cap_ready;
  logic dut_cap_ready;
  logic cap_ready_fault;
  logic [31:0] cap_obs;
  logic [31:0] cap_pd;
  logic coef_valid;
  logic coef_ready;
  logic [4:0] coef_index;
  logic [35:0] coef_data;
  logic [7:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [7:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  brookite_dpd dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cap_valid(cap_valid),
    .cap_ready(dut_cap_ready),
    .cap_obs(cap_obs),
    .cap_pd(cap_pd),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_index(coef_index),
    .coef_data(coef_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // a fault run can hide cap_ready from the bench for one cycle
  assign cap_ready = dut_cap_ready & ~cap_ready_fault;

  // run state
  string test_name;
  string case_root;
  string fault_name;
  int seed;
  int failures;
  longint watchdog_cycles;

  // clocks
  real period_ns;
  real half_ns;
  real quarter_ns;
  real cfg_sample_gap_ns;
  realtime last_clk_rise;
  realtime last_cfg_rise;
  longint clk_edges;
  int cfg_edges_since_release;
  int reset_count;

  // case data, bit 32 (36) marks a word that the file did not fill
  logic [32:0] config_words [26];
  logic [32:0] obs_words [MAX_BLOCKS * BLOCK_SAMPLES];
  logic [32:0] pd_words [MAX_BLOCKS * BLOCK_SAMPLES];
  logic [36:0] coef_words [TERMS];
  logic [32:0] status_words [1];
  logic [32:0] region0_words [2 * REGION0_WORDS];
  int case_blocks;
  bit case_new_acc;
  bit expect_saturation;
  bit expect_singular;

  // axi master
  bit write_busy;
  bit read_busy;
  int write_accepts;
  longint write_accept_edge;
  longint write_response_edge;
  int write_accept_cfg_edges;
  longint read_accept_edge;
  longint read_response_edge;
  int read_accept_cfg_edges;

  // capture stream
  int stream_accepted;
  int stream_lost;
  longint stream_first_edge;
  bit stream_stop;
  int capture_pairs;
  bit capture_closing;

  // fold read-ahead
  bit fold_tracked;
  longint fold_track_edge;
  int fold_track_resets;
  int fold_samples;

  // coefficient port
  bit coef_expect;
  bit coef_check_data;
  bit coef_ignore;
  int coef_count;
  longint coef_last_edge;
  int coef_ready_mode;
  bit coef_seen;
  bit coef_stretch_low;
  int coef_stretch_left;
  bit coef_held;
  logic [4:0] coef_held_index;
  logic [35:0] coef_held_data;
  bit coef_release;

  // started folds and solves, for the busy-or-done rule of STATUS
  bit fold_watched;
  bit fold_ended;
  int fold_watch_resets;
  int fold_watch_count;
  bit solve_watched;
  bit solve_ended;
  int solve_watch_resets;
  int solve_watch_count;

  // results of the last fold and solve
  longint fold_cycles_register;
  longint solve_cycles_register;
  longint loop_max_register;
  int mults_per_tile;

  // bank reads that stall the array
  bit injector_stop;
  int injector_spacing;
  int injector_accesses;
  int injector_phase_accesses;
  int injector_writes;
  int injector_responses;
  longint injector_command_edge;
  bit injector_draining;
  int injector_checked;
  int injector_unchecked;
  int injector_open_checks;
  longint injector_edges [$];

  // region 0 checks waiting for a read, in the order of their writes
  typedef struct {
    int response;
    int position;
    int tile;
    int bank;
    int word;
  } region0_read_t;
  region0_read_t region0_reads [$];

  // frozen cycles that a testbench around this one adds at the stall
  // register, each as the edge that starts it
  longint injected_edges [$];

  function automatic void fail(input string message);
    failures++;
    if (failures <= 100)
      $display("BENCH FAIL %s at %0t ns: %s", test_name, $time, message);
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    $finish;
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  // clocks and timing points

  task automatic clock_generator();
    forever begin
      #(half_ns);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      clk_edges = clk_edges + 1;
      last_clk_rise = $realtime;
      if (cfg_clk) begin
        last_cfg_rise = $realtime;
        if (rst_n)
          cfg_edges_since_release = cfg_edges_since_release + 1;
        else
          cfg_edges_since_release = 0;
      end
      #(half_ns);
      clk = 1'b0;
    end
  endtask

  // Inputs change a quarter period after a rising edge and outputs are read a
  // quarter period before the next one, so the bench never races the design.
  task automatic clk_step();
    @(posedge clk);
    #(quarter_ns);
  endtask

  task automatic clk_steps(input int count);
    repeat (count) clk_step();
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(quarter_ns);
  endtask

  task automatic clk_align();
    realtime phase;
    phase = $realtime - last_clk_rise;
    if (phase > quarter_ns + 0.01)
      clk_step();
    else if (phase < quarter_ns - 0.01)
      #(quarter_ns - phase);
  endtask

  task automatic cfg_align();
    realtime phase;
    phase = $realtime - last_cfg_rise;
    if (phase > quarter_ns + 0.01)
      cfg_step();
    else if (phase < quarter_ns - 0.01)
      #(quarter_ns - phase);
  endtask

  task automatic wait_until_edge(input longint target);
    while (clk_edges < target)
      clk_step();
  endtask

  task automatic watchdog();
    #(real'(watchdog_cycles) * period_ns);
    fail($sformatf("watchdog expired after %0d clk cycles", watchdog_cycles));
    finish_run();
  endtask

  // case files

  task automatic load_case(input string name);
    string directory;
    directory = {case_root, "/", name, "/"};
    foreach (config_words[i]) config_words[i] = 33'h1_0000_0000;
    foreach (obs_words[i]) obs_words[i] = 33'h1_0000_0000;
    foreach (pd_words[i]) pd_words[i] = 33'h1_0000_0000;
    foreach (coef_words[i]) coef_words[i] = 37'h10_0000_0000;
    foreach (status_words[i]) status_words[i] = 33'h1_0000_0000;
    foreach (region0_words[i]) region0_words[i] = 33'h1_0000_0000;

    $readmemh({directory, "config.hex"}, config_words);
    foreach (config_words[i])
      if (config_words[i][32]) fatal($sformatf("%sconfig.hex has no word %0d", directory, i));
    // a case with BLOCKS 0 has no samples, and its region 0 is written over AXI
    case_blocks = int'(config_words[1][15:0]);
    if (case_blocks > MAX_BLOCKS)
      fatal($sformatf("%s: %0d blocks, the bench holds %0d", name, case_blocks, MAX_BLOCKS));
    case_new_acc = config_words[2][0];

    if (case_blocks > 0) begin
      $readmemh({directory, "obs.hex"}, obs_words);
      $readmemh({directory, "pd.hex"}, pd_words);
      for (int i = 0; i < case_blocks * BLOCK_SAMPLES; i++)
        if (obs_words[i][32] || pd_words[i][32])
          fatal($sformatf("%sobs.hex or pd.hex has no word %0d", directory, i));
    end

    $readmemh({directory, "coef.hex"}, coef_words);
    foreach (coef_words[i])
      if (coef_words[i][36]) fatal($sformatf("%scoef.hex has no word %0d", directory, i));

    $readmemh({directory, "status.hex"}, status_words);
    if (status_words[0][32]) fatal($sformatf("%sstatus.hex is empty", directory));
    expect_saturation = status_words[0][0];
    expect_singular = status_words[0][1];

    $readmemh({directory, "region0.hex"}, region0_words);
    for (int i = 0; i < REGION0_WORDS; i++)
      if (region0_words[i][32]) fatal($sformatf("%sregion0.hex has no word %0d", directory, i));
    for (int i = REGION0_WORDS; i < 2 * REGION0_WORDS; i++)
      if (!region0_words[i][32] && region0_words[i][31:0] != 0)
        fatal($sformatf("%sregion0.hex has a nonzero word %0d past the image", directory, i));
  endtask

  // tile t holds columns t, 11 - t, 12 + t and 23 - t; word {0, l, row} of
  // region 0 holds an entry when row <= column and row <= 22
  function automatic int region0_column(input int tile, input int word);
    case ((word >> 5) & 3)
      0: return tile;
      1: return 11 - tile;
      2: return 12 + tile;
      default: return 23 - tile;
    endcase
  endfunction

  function automatic bit region0_entry(input int tile, input int word);
    int row;
    row = word & 31;
    return word < 128 && row <= 22 && row <= region0_column(tile, word);
  endfunction

  function automatic logic [31:0] bank_address(input int tile, input int q_bank, input int word);
    return {20'h0, 1'(q_bank), 3'(tile), 8'(word)};
  endfunction

  // a core reset ends the capture in progress, and the next ARM starts afresh
  function automatic void note_command(input logic [31:0] bits);
    if ((bits & CMD_CORE_RESET) != 0) begin
      capture_closing = 1;
      fold_tracked = 0;
    end else if ((bits & CMD_ARM) != 0)
      capture_closing = 0;
  endfunction

  // Every STATUS value read after a FOLD has acted shows fold busy or fold
  // done until software clears fold done, and the same holds for a SOLVE.
  // A command acts unless a fold or solve that the bench has not yet seen
  // end is running, so the bench can follow this without looking inside.
  function automatic bit fold_running();
    return fold_watched && !fold_ended && fold_watch_resets == reset_count;
  endfunction

  function automatic bit solve_running();
    return solve_watched && !solve_ended && solve_watch_resets == reset_count;
  endfunction

  function automatic void status_rule_write(input logic [7:0] address, input logic [31:0] data);
    if (address == REG_CMD && (data & CMD_CORE_RESET) != 0) begin
      fold_watched = 0;
      solve_watched = 0;
    end
    if (address == REG_STATUS && (data & ST_FOLD_DONE) != 0)
      fold_watched = 0;
    if (address == REG_STATUS && (data & ST_SOLVE_DONE) != 0)
      solve_watched = 0;
  endfunction

  function automatic void status_rule_command(input logic [31:0] bits);
    bit idle;
    idle = !fold_running() && !solve_running();
    if ((bits & CMD_FOLD) != 0 && idle) begin
      fold_watched = 1;
      fold_ended = 0;
      fold_watch_resets = reset_count;
      fold_watch_count++;
    end
    if ((bits & CMD_SOLVE) != 0 && (bits & CMD_FOLD) == 0 && idle) begin
      solve_watched = 1;
      solve_ended = 0;
      solve_watch_resets = reset_count;
      solve_watch_count++;
    end
  endfunction

  // axi4-lite master

  task automatic axi_write_run(input logic [7:0] address, input logic [31:0] data,
                               input bit through_reset, output int response);
    int resets;
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    logic [1:0] response_code;
    longint start;
    while (write_busy)
      clk_step();
    write_busy = 1;
    cfg_align();
    resets = reset_count;
    response = ABORTED;
    address_done = 0;
    data_done = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    start = clk_edges;

    while (!(address_done && data_done)) begin
      #(cfg_sample_gap_ns);
      address_fire = s_axi_awvalid && s_axi_awready;
      data_fire = s_axi_wvalid && s_axi_wready;
      if (rst_n && s_axi_awvalid && s_axi_wvalid && s_axi_awready != s_axi_wready)
        fail($sformatf("write 0x%02h: awready %0b and wready %0b differ", address, s_axi_awready, s_axi_wready));
      cfg_step();
      if (reset_count != resets && !through_reset) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        write_busy = 0;
        return;
      end
      if (address_fire) begin
        s_axi_awvalid = 1'b0;
        address_done = 1;
      end
      if (data_fire) begin
        s_axi_wvalid = 1'b0;
        data_done = 1;
      end
      if (clk_edges - start > AXI_TIMEOUT)
        fatal($sformatf("write 0x%02h not accepted in %0d cycles", address, AXI_TIMEOUT));
    end
    write_accept_edge = clk_edges;
    write_accept_cfg_edges = cfg_edges_since_release;
    write_accepts = write_accepts + 1;
    if (address == REG_CMD)
      note_command(data);
    status_rule_write(address, data);
    resets = reset_count;

    forever begin
      #(cfg_sample_gap_ns);
      response_fire = s_axi_bvalid && s_axi_bready;
      response_code = s_axi_bresp;
      cfg_step();
      if (reset_count != resets) begin
        write_busy = 0;
        return;
      end
      if (response_fire)
        break;
      if (clk_edges - start > AXI_TIMEOUT)
        fatal($sformatf("write 0x%02h got no response in %0d cycles", address, AXI_TIMEOUT));
    end
    write_response_edge = clk_edges;
    response = int'(response_code);
    if (address == REG_CMD && response == OKAY)
      status_rule_command(data);
    write_busy = 0;
  endtask

  task automatic axi_read_run(input logic [7:0] address, input bit through_reset,
                              output logic [31:0] data, output int response);
    int resets;
    bit address_fire;
    bit response_fire;
    logic [1:0] response_code;
    logic [31:0] response_data;
    longint start;
    int fold_watch;
    int solve_watch;
    while (read_busy)
      clk_step();
    read_busy = 1;
    cfg_align();
    resets = reset_count;
    response = ABORTED;
    data = 32'h0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    start = clk_edges;

    forever begin
      #(cfg_sample_gap_ns);
      address_fire = s_axi_arvalid && s_axi_arready;
      cfg_step();
      if (reset_count != resets && !through_reset) begin
        s_axi_arvalid = 1'b0;
        read_busy = 0;
        return;
      end
      if (address_fire)
        break;
      if (clk_edges - start > AXI_TIMEOUT)
        fatal($sformatf("read 0x%02h not accepted in %0d cycles", address, AXI_TIMEOUT));
    end
    s_axi_arvalid = 1'b0;
    read_accept_edge = clk_edges;
    read_accept_cfg_edges = cfg_edges_since_release;
    resets = reset_count;
    fold_watch = (fold_watched && fold_watch_resets == reset_count) ? fold_watch_count : 0;
    solve_watch = (solve_watched && solve_watch_resets == reset_count) ? solve_watch_count : 0;

    forever begin
      #(cfg_sample_gap_ns);
      response_fire = s_axi_rvalid && s_axi_rready;
      response_code = s_axi_rresp;
      response_data = s_axi_rdata;
      cfg_step();
      if (reset_count != resets) begin
        read_busy = 0;
        return;
      end
      if (response_fire)
        break;
      if (clk_edges - start > AXI_TIMEOUT)
        fatal($sformatf("read 0x%02h got no response in %0d cycles", address, AXI_TIMEOUT));
    end
    read_response_edge = clk_edges;
    data = response_data;
    response = int'(response_code);
    if (address == REG_STATUS && response == OKAY)
      check_status_rule(data, fold_watch, solve_watch);
    read_busy = 0;
  endtask

  // the watch numbers are those of the fold and solve started when the
  // read was accepted, 0 for none
  function automatic void check_status_rule(input logic [31:0] value, input int fold_watch, input int solve_watch);
    if (fold_watch != 0) begin
      if ((value & (ST_FOLD_BUSY | ST_FOLD_DONE)) == 0)
        fail($sformatf("STATUS 0x%03h read after a FOLD shows neither fold busy nor fold done", value));
      if ((value & ST_FOLD_BUSY) == 0 && fold_watch == fold_watch_count)
        fold_ended = 1;
    end
    if (solve_watch != 0) begin
      if ((value & (ST_SOLVE_BUSY | ST_SOLVE_DONE)) == 0)
        fail($sformatf("STATUS 0x%03h read after a SOLVE shows neither solve busy nor solve done", value));
      if ((value & ST_SOLVE_BUSY) == 0 && solve_watch == solve_watch_count)
        solve_ended = 1;
    end
  endfunction

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output int response);
    axi_write_run(address, data, 0, response);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output int response);
    axi_read_run(address, 0, data, response);
  endtask

  task automatic write_ok(input logic [7:0] address, input logic [31:0] data);
    int response;
    axi_write(address, data, response);
    if (response != OKAY)
      fail($sformatf("write 0x%02h = 0x%08h answered %0d, expected OKAY", address, data, response));
  endtask

  task automatic read_ok(input logic [7:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read 0x%02h answered %0d, expected OKAY", address, response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_ok(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic command(input logic [31:0] bits);
    write_ok(REG_CMD, bits);
  endtask

  task automatic read_status(output logic [31:0] value);
    read_ok(REG_STATUS, value);
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    expect_register(REG_STATUS, expected, what);
  endtask

  task automatic clear_status();
    logic [31:0] value;
    write_ok(REG_STATUS, ST_STICKY);
    read_status(value);
    if ((value & ST_STICKY) != 0)
      fail($sformatf("STATUS 0x%08h after writing ones to the sticky bits", value));
  endtask

  task automatic read_multipliers();
    logic [31:0] value;
    read_ok(REG_CONFIG, value);
    mults_per_tile = int'(value[3:0]);
    if (value[31:4] != 0 || mults_per_tile < 3 || mults_per_tile > 6)
      fatal($sformatf("CONFIG 0x%08h, expected 3 to 6 multipliers", value));
  endtask

  task automatic wait_status(input logic [31:0] mask, input longint timeout_cycles, output logic [31:0] value);
    longint start;
    start = clk_edges;
    forever begin
      read_status(value);
      if ((value & mask) == mask)
        break;
      if (clk_edges - start > timeout_cycles)
        fatal($sformatf("STATUS bits 0x%03h not set after %0d cycles (0x%08h)", mask, timeout_cycles, value));
    end
  endtask

  // capture port

  // The source cannot pause. It offers its first pair until the capture
  // opens and from then on a new pair in every cycle, so a pair that meets
  // cap_ready low is lost.
  task automatic stream_block(input int block, input int overrun_cycles);
    int resets;
    int offered;
    bit fire;
    longint start;
    clk_align();
    resets = reset_count;
    stream_accepted = 0;
    stream_lost = 0;
    stream_first_edge = 0;
    offered = 0;
    start = clk_edges;
    cap_valid = 1'b1;
    while (offered < BLOCK_SAMPLES && !stream_stop && reset_count == resets) begin
      cap_obs = obs_words[block * BLOCK_SAMPLES + offered][31:0];
      cap_pd = pd_words[block * BLOCK_SAMPLES + offered][31:0];
      #(half_ns);
      fire = cap_ready;
      clk_step();
      if (fire && stream_accepted == 0)
        stream_first_edge = clk_edges;
      if (fire)
        stream_accepted++;
      else if (stream_accepted > 0)
        stream_lost++;
      if (stream_accepted > 0)
        offered++;
      else if (clk_edges - start > OPEN_TIMEOUT)
        fatal($sformatf("capture of block %0d not open %0d cycles after ARM", block, OPEN_TIMEOUT));
    end
    if (offered == BLOCK_SAMPLES) begin
      if (stream_lost != 0)
        fail($sformatf("block %0d: %0d of %0d pairs lost to cap_ready low", block, stream_lost, BLOCK_SAMPLES));
      cap_obs = ~cap_obs;
      cap_pd = ~cap_pd;
      repeat (overrun_cycles) begin
        #(half_ns);
        if (cap_ready)
          fail($sformatf("cap_ready high after the %0d pairs of block %0d", BLOCK_SAMPLES, block));
        clk_step();
      end
    end
    cap_valid = 1'b0;
  endtask

  // fault run: cap_ready hidden for one cycle at pair 200 of the first
  // capture that gets that far
  task automatic cap_ready_dropout();
    wait (capture_pairs == 200);
    clk_align();
    cap_ready_fault = 1'b1;
    clk_step();
    cap_ready_fault = 1'b0;
  endtask

  // from the first pair to the 512th, cap_ready stays high
  task automatic capture_monitor();
    forever begin
      @(posedge clk);
      #(3.0 * quarter_ns);
      if (!rst_n || capture_closing) begin
        capture_pairs = 0;
        continue;
      end
      if (capture_pairs > 0 && !cap_ready) begin
        fail($sformatf("cap_ready low after pair %0d of a capture", capture_pairs));
        capture_pairs = 0;
      end
      if (cap_valid && cap_ready)
        capture_pairs = (capture_pairs + 1) % BLOCK_SAMPLES;
    end
  endtask

  // A fold that starts with a known number of unread pairs in the buffer is
  // tracked until it is done. Each pair accepted meanwhile is the fold's next
  // sample, so a rise of cap_ready means that the fold has read every sample
  // counted so far.
  task automatic track_fold(input int samples);
    fold_track_edge = write_accept_edge;
    fold_track_resets = reset_count;
    fold_samples = samples;
    fold_tracked = 1;
  endtask

  task automatic read_ahead_monitor();
    bit ready_before;
    longint offset;
    longint earliest;
    ready_before = 1'b0;
    forever begin
      @(posedge clk);
      #(3.0 * quarter_ns);
      if (!rst_n || reset_count != fold_track_resets)
        fold_tracked = 0;
      if (fold_tracked && dut_cap_ready && !ready_before) begin
        offset = clk_edges - fold_track_edge;
        earliest = earliest_open(fold_samples);
        if (offset < earliest)
          fail($sformatf("cap_ready rose %0d cycles into a fold with %0d samples to read, before their read-ahead allows (%0d)",
                         offset, fold_samples, earliest));
      end
      if (fold_tracked && cap_valid && dut_cap_ready)
        fold_samples++;
      ready_before = dut_cap_ready;
    end
  endtask

  // cap_valid held high with cap_ready expected low throughout
  task automatic expect_capture_closed(input int cycles, input string what);
    clk_align();
    cap_valid = 1'b1;
    cap_obs = 32'h5a5a_a5a5;
    cap_pd = 32'ha5a5_5a5a;
    repeat (cycles) begin
      #(half_ns);
      if (cap_ready)
        fail($sformatf("%s: cap_ready high with no capture armed", what));
      clk_step();
    end
    cap_valid = 1'b0;
  endtask

  // coefficient port

  function automatic logic next_coef_ready();
    case (coef_ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return $urandom_range(0, 3) != 0;
      READY_HOLD: return coef_count < TERMS - 4 || coef_release;
      default: begin
        if (!coef_seen)
          return 1'b0;
        if (coef_stretch_left == 0) begin
          coef_stretch_low = !coef_stretch_low;
          coef_stretch_left = coef_stretch_low ? $urandom_range(20, 300) : $urandom_range(1, 3);
        end
        coef_stretch_left--;
        return !coef_stretch_low;
      end
    endcase
  endfunction

  function automatic void coef_start(input int ready_mode, input bit check_data);
    coef_ready_mode = ready_mode;
    coef_check_data = check_data;
    coef_count = 0;
    coef_seen = 0;
    coef_held = 0;
    coef_stretch_low = 1;
    coef_stretch_left = $urandom_range(300, 800);
    coef_release = 0;
    coef_expect = 1;
  endfunction

  function automatic void coef_abandon();
    coef_expect = 0;
    coef_held = 0;
    coef_ready_mode = READY_HIGH;
  endfunction

  task automatic coefficient_monitor();
    int expected_index;
    forever begin
      @(posedge clk);
      #(quarter_ns);
      coef_ready = next_coef_ready();
      #(half_ns);
      if (!rst_n || coef_ignore) begin
        coef_held = 0;
        continue;
      end
      if (coef_valid) begin
        coef_seen = 1;
        expected_index = TERMS - 1 - coef_count;
        if (!coef_expect || coef_count >= TERMS) begin
          fail($sformatf("coefficient %0d offered with none expected", coef_index));
        end else begin
          if (coef_held && (coef_index !== coef_held_index || coef_data !== coef_held_data))
            fail($sformatf("coefficient changed while waiting: index %0d data 0x%09h, was %0d 0x%09h",
                           coef_index, coef_data, coef_held_index, coef_held_data));
          if (int'(coef_index) != expected_index)
            fail($sformatf("coefficient index %0d, expected %0d", coef_index, expected_index));
          if (coef_ready) begin
            if (coef_check_data && coef_index <= 5'd22 && coef_data !== coef_words[coef_index][35:0])
              fail($sformatf("coefficient %0d is 0x%09h, expected 0x%09h", coef_index, coef_data,
                             coef_words[coef_index][35:0]));
            coef_count++;
            coef_last_edge = clk_edges + 1;
            coef_held = 0;
          end else begin
            coef_held = 1;
            coef_held_index = coef_index;
            coef_held_data = coef_data;
          end
        end
      end else if (coef_held) begin
        fail($sformatf("coef_valid fell before coefficient %0d was taken", coef_held_index));
        coef_held = 0;
      end
    end
  endtask

  task automatic wait_coefficients(input longint timeout_cycles);
    longint start;
    start = clk_edges;
    clk_align();
    while (coef_count < TERMS) begin
      clk_step();
      if (clk_edges - start > timeout_cycles)
        fatal($sformatf("%0d of %0d coefficients after %0d cycles", coef_count, TERMS, timeout_cycles));
    end
  endtask

  // no transfer while rst_n is low or before its release reaches cfg_clk

  task automatic port_monitor();
    forever begin
      @(posedge clk);
      #(3.0 * quarter_ns);
      if (!rst_n) begin
        if (cap_ready) fail("cap_ready high while rst_n is low");
        if (coef_valid) fail("coef_valid high while rst_n is low");
        if (s_axi_awready || s_axi_wready || s_axi_arready)
          fail("AXI ready high while rst_n is low");
        if (s_axi_bvalid || s_axi_rvalid)
          fail("AXI response valid while rst_n is low");
      end else if (!cfg_clk && cfg_edges_since_release < 2) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready)
          fail($sformatf("AXI ready high %0d cfg_clk edges after rst_n rose", cfg_edges_since_release));
        if (s_axi_bvalid || s_axi_rvalid)
          fail($sformatf("AXI response valid %0d cfg_clk edges after rst_n rose", cfg_edges_since_release));
      end
    end
  endtask

  task automatic reset_pulse(input int cycles);
    clk_align();
    #($urandom_range(0, 40) * period_ns / 100.0);
    rst_n = 1'b0;
    reset_count++;
    #(real'(cycles) * period_ns);
    rst_n = 1'b1;
    clk_align();
  endtask

  // case flow

  function automatic logic [31:0] new_acc_bit();
    return case_new_acc ? CMD_NEW_ACC : 32'h0;
  endfunction

  task automatic configure_case(input bit blocks_as_zero);
    logic [31:0] blocks;
    blocks = config_words[1][31:0];
    if (blocks_as_zero && case_blocks == 1)
      blocks = 32'h0;
    write_ok(REG_SHIFT, config_words[0][31:0]);
    write_ok(REG_BLOCKS, blocks);
    for (int k = 0; k < TERMS; k++)
      write_ok(REG_TERM + 8'(4 * k), config_words[3 + k][31:0]);
  endtask

  // the fold then adds to region 0 as the generator assumed, all zero
  task automatic clear_region0();
    for (int tile = 0; tile < 6; tile++)
      for (int bank = 0; bank < 2; bank++)
        for (int word = 0; word < 128; word++) begin
          write_ok(REG_BANK_ADDR, bank_address(tile, bank, word));
          write_ok(REG_BANK_WDATA, 32'h0);
        end
  endtask

  task automatic capture_and_fold(output longint fold_edge);
    if (!case_new_acc)
      clear_region0();
    if (mults_per_tile == 0)
      read_multipliers();
    command(CMD_ARM);
    stream_block(0, 2);
    command(CMD_FOLD | new_acc_bit());
    fold_edge = write_accept_edge;
    track_fold(BLOCK_SAMPLES);
    for (int block = 1; block < case_blocks; block++) begin
      command(CMD_ARM);
      stream_block(block, 2);
    end
  endtask

  task automatic finish_fold(input longint fold_edge, input bit timed);
    logic [31:0] value;
    logic [31:0] register;
    longint bench_cycles;
    wait_status(ST_FOLD_DONE, 30000 * case_blocks + 20000, value);
    fold_tracked = 0;
    bench_cycles = read_response_edge - fold_edge;
    if ((value & (ST_FOLD_BUSY | ST_SOLVE_BUSY | ST_ARMED)) != 0)
      fail($sformatf("STATUS 0x%08h with fold done", value));
    read_ok(REG_FOLD_CYCLES, register);
    fold_cycles_register = longint'(register);
    if (timed) begin
      if (bench_cycles - fold_cycles_register > FOLD_TOLERANCE || fold_cycles_register - bench_cycles > FOLD_TOLERANCE)
        fail($sformatf("FOLD_CYCLES %0d, bench count %0d", fold_cycles_register, bench_cycles));
      expect_register(REG_STALL_CYCLES, 32'h0, "STALL_CYCLES after a fold without bank access");
    end
    write_ok(REG_STATUS, ST_FOLD_DONE);
    read_status(value);
    if ((value & ST_FOLD_DONE) != 0)
      fail($sformatf("fold done still set after writing 1 (0x%08h)", value));
  endtask

  task automatic solve_results(input bit check_status);
    logic [31:0] value;
    logic [31:0] expected;
    wait_status(ST_SOLVE_DONE, 2000, value);
    if (check_status) begin
      expected = ST_SOLVE_DONE;
      if (expect_saturation) expected |= ST_SATURATION;
      if (expect_singular) expected |= ST_SINGULAR;
      if (value !== expected)
        fail($sformatf("STATUS 0x%08h after the solve, expected 0x%08h", value, expected));
    end
    read_ok(REG_SOLVE_CYCLES, value);
    solve_cycles_register = longint'(value);
    read_ok(REG_LOOP_MAX, value);
    loop_max_register = longint'(value);
    if (loop_max_register > 20 || loop_max_register == 0)
      fail($sformatf("LOOP_MAX %0d, expected 1 to 20", loop_max_register));
    expect_register(REG_ROTATIONS, ROTATIONS, "ROTATIONS after a solve");
  endtask

  task automatic solve_case(input int ready_mode, input bit timed);
    longint solve_edge;
    longint bench_cycles;
    coef_start(ready_mode, 1);
    command(CMD_SOLVE);
    solve_edge = write_accept_edge;
    wait_coefficients(ready_mode == READY_HIGH ? 20000 : 60000);
    bench_cycles = coef_last_edge - solve_edge;
    solve_results(1);
    if (timed && (bench_cycles - solve_cycles_register > SOLVE_TOLERANCE ||
                  solve_cycles_register - bench_cycles > SOLVE_TOLERANCE))
      fail($sformatf("SOLVE_CYCLES %0d, bench count %0d", solve_cycles_register, bench_cycles));
    coef_abandon();
  endtask

  task automatic run_case(input string name, input int ready_mode, input bit timed);
    longint fold_edge;
    load_case(name);
    configure_case(0);
    clear_status();
    capture_and_fold(fold_edge);
    finish_fold(fold_edge, timed);
    solve_case(ready_mode, timed);
  endtask

  // runs

  task automatic test_workload();
    logic [31:0] value;
    run_case("workload", READY_HIGH, 1);
    read_ok(REG_CONFIG, value);
    mults_per_tile = int'(value[3:0]);
    if (value[31:4] != 0 || mults_per_tile < 3 || mults_per_tile > 6)
      fail($sformatf("CONFIG 0x%08h, expected 3 to 6 multipliers", value));
    $display("FIGURE block_cycles %0d", fold_cycles_register);
    $display("FIGURE solve_cycles %0d", solve_cycles_register);
    $display("FIGURE mults_per_tile %0d", mults_per_tile);
    $display("loop_max %0d", loop_max_register);
    if (fold_cycles_register * mults_per_tile > 27000 * 4)
      fail($sformatf("block_cycles %0d at %0d multipliers is over 27,000 scaled by N / 4",
                     fold_cycles_register, mults_per_tile));
    if (solve_cycles_register > 7000)
      fail($sformatf("solve_cycles %0d is over 7,000", solve_cycles_register));
  endtask

  task automatic present_write(input logic [7:0] address, input logic [31:0] data);
    bit address_fire;
    longint presented;
    cfg_align();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    presented = clk_edges;
    do begin
      #(cfg_sample_gap_ns);
      address_fire = s_axi_awready;
      if (s_axi_awready != s_axi_wready)
        fail($sformatf("write 0x%02h: awready %0b and wready %0b differ", address, s_axi_awready, s_axi_wready));
      cfg_step();
      if (clk_edges - presented > AXI_TIMEOUT)
        fatal($sformatf("write 0x%02h not accepted in %0d cycles", address, AXI_TIMEOUT));
    end while (!address_fire);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  // Writes of BANK_ADDR are paced to injector_spacing cycles on average and
  // may be presented before the previous write is answered. A command given
  // to the task goes first, and the first BANK_ADDR write follows it without
  // waiting for its response. A region 0 word is checked by a read of
  // BANK_RDATA, presented once its write is answered, since AXI orders a read
  // after a write only then. The next write goes on meanwhile, so the writes
  // keep the port's pace.
  task automatic inject_bank_reads(input bit check_region0, input logic [31:0] command_bits);
    int tile;
    int bank;
    int word;
    bit check;
    longint phase_start;
    longint drain_start;
    while (write_busy)
      clk_step();
    write_busy = 1;
    injector_writes = 0;
    injector_phase_accesses = 0;
    injector_responses = 0;
    injector_draining = 0;
    injector_open_checks = 0;
    if (command_bits != 0) begin
      present_write(REG_CMD, command_bits);
      injector_writes++;
      injector_command_edge = clk_edges;
    end
    phase_start = clk_edges;
    fork
      bank_write_responses();
    join_none

    while (!injector_stop) begin
      tile = $urandom_range(0, 5);
      bank = $urandom_range(0, 1);
      word = $urandom_range(0, 255);
      check = check_region0 && region0_entry(tile, word);
      wait_until_edge(phase_start + longint'(injector_spacing) * longint'(injector_phase_accesses) +
                      longint'($urandom_range(0, injector_spacing)) - longint'(injector_spacing / 2));
      present_write(REG_BANK_ADDR, bank_address(tile, bank, word));
      injector_writes++;
      injector_accesses++;
      injector_phase_accesses++;
      injector_edges.push_back(clk_edges);
      if (check) begin
        injector_open_checks++;
        region0_reads.push_back('{injector_writes, injector_edges.size() - 1, tile, bank, word});
      end
    end

    injector_draining = 1;
    drain_start = clk_edges;
    while (injector_responses < injector_writes || injector_open_checks > 0) begin
      clk_step();
      if (clk_edges - drain_start > AXI_TIMEOUT)
        fatal($sformatf("%0d of %0d writes answered, %0d checks open", injector_responses, injector_writes,
                        injector_open_checks));
    end
    write_busy = 0;
  endtask

  task automatic bank_write_responses();
    longint start;
    bit response_fire;
    logic [1:0] response_code;
    start = clk_edges;
    cfg_align();
    while (!injector_draining || injector_responses < injector_writes) begin
      #(cfg_sample_gap_ns);
      response_fire = s_axi_bvalid && s_axi_bready;
      response_code = s_axi_bresp;
      cfg_step();
      if (response_fire) begin
        injector_responses++;
        start = clk_edges;
        if (response_code != OKAY)
          fail($sformatf("write answered %0d in the stall run", response_code));
      end
      if (clk_edges - start > AXI_TIMEOUT)
        fatal($sformatf("no BANK_ADDR write response in %0d cycles", AXI_TIMEOUT));
    end
  endtask

  // The read names the word of the last BANK_ADDR write answered before it
  // is accepted. A later write accepted before the read makes the word
  // ambiguous, and the read is then left unchecked.
  task automatic region0_check(input int response, input int position, input int tile, input int bank,
                               input int word);
    bit address_fire;
    bit response_fire;
    logic [1:0] response_code;
    logic [31:0] value;
    logic [31:0] expected;
    longint start;
    longint accept_edge;
    wait (injector_responses >= response);
    while (read_busy)
      clk_step();
    read_busy = 1;
    cfg_align();
    s_axi_araddr = REG_BANK_RDATA;
    s_axi_arvalid = 1'b1;
    start = clk_edges;
    do begin
      #(cfg_sample_gap_ns);
      address_fire = s_axi_arready;
      cfg_step();
      if (clk_edges - start > AXI_TIMEOUT)
        fatal($sformatf("BANK_RDATA read not accepted in %0d cycles", AXI_TIMEOUT));
    end while (!address_fire);
    s_axi_arvalid = 1'b0;
    accept_edge = clk_edges;

    start = clk_edges;
    do begin
      #(cfg_sample_gap_ns);
      response_fire = s_axi_rvalid && s_axi_rready;
      response_code = s_axi_rresp;
      value = s_axi_rdata;
      cfg_step();
      if (clk_edges - start > AXI_TIMEOUT)
        fatal($sformatf("BANK_RDATA read got no response in %0d cycles", AXI_TIMEOUT));
    end while (!response_fire);
    read_busy = 0;

    if (injector_edges.size() > position + 1 && injector_edges[position + 1] < accept_edge) begin
      injector_unchecked++;
    end else begin
      expected = region0_words[tile * 256 + bank * 128 + word][31:0];
      if (response_code != OKAY || value !== expected)
        fail($sformatf("tile %0d bank %0d word %0d reads 0x%08h (response %0d), expected 0x%08h",
                       tile, bank, word, value, response_code, expected));
      injector_checked++;
    end
    injector_open_checks--;
  endtask

  // Region 0 checks run in turn in one process, started with the monitors. A
  // fork with automatic variables inside a task makes Verilator keep the
  // bench as a class of its own instead of inlining it, and its C++ then
  // takes ten times longer to compile.
  task automatic region0_reader();
    region0_read_t read;
    forever begin
      wait (region0_reads.size() > 0);
      read = region0_reads.pop_front();
      region0_check(read.response, read.position, read.tile, read.bank, read.word);
    end
  endtask

  function automatic int injected_since(input longint first_edge);
    int count;
    count = 0;
    foreach (injected_edges[i])
      if (injected_edges[i] > first_edge)
        count++;
    return count;
  endfunction

  // Only the frozen cycles caused inside the phase count toward its rate, so
  // the reads that wait for the bench to see the phase end add nothing. A
  // bank read counts at its handshake and an injected stall at its frozen
  // cycle. The command's write holds the write channel through the phase's
  // first eight cycles, so a phase whose only stalls are bank reads is held to
  // one in eight of the cycles after those.
  task automatic check_stall_rate(input string phase, input longint first_edge, input longint last_edge);
    longint cycles;
    longint counted;
    int reads;
    int injected;
    cycles = last_edge - first_edge;
    reads = 0;
    foreach (injector_edges[i])
      if (injector_edges[i] > first_edge && injector_edges[i] <= last_edge)
        reads++;
    injected = 0;
    foreach (injected_edges[i])
      if (injected_edges[i] > first_edge && injected_edges[i] <= last_edge)
        injected++;
    counted = (injected == 0) ? cycles - 8 : cycles;
    $display("%s: %0d cycles, %0d bank reads, %0d injected, one cycle in %0.2f frozen", phase, cycles, reads,
             injected, real'(cycles) / real'(reads + injected > 0 ? reads + injected : 1));
    if (longint'(reads + injected) * 8 < counted)
      fail($sformatf("%s: %0d frozen cycles in %0d cycles (%0d counted), fewer than one in eight", phase,
                     reads + injected, cycles, counted));
  endtask

  task automatic test_stalls();
    longint fold_edge;
    longint solve_edge;
    logic [31:0] value;
    logic [31:0] config_value;
    int checked;
    int frozen;
    load_case("workload");
    if (case_blocks != 1)
      fatal("the stall run needs a one-block case");
    configure_case(0);
    clear_status();
    command(CMD_ARM);
    stream_block(0, 2);

    injector_stop = 0;
    injector_accesses = 0;
    injector_checked = 0;
    injector_unchecked = 0;
    injector_edges.delete();
    fork
      inject_bank_reads(0, CMD_FOLD | new_acc_bit());
      begin
        wait_status(ST_FOLD_DONE, 60000, value);
        injector_stop = 1;
      end
    join
    fold_edge = injector_command_edge;
    frozen = injector_accesses + injected_since(fold_edge);
    expect_register(REG_STALL_CYCLES, frozen, "STALL_CYCLES against the bank reads and injected stalls in the fold");
    read_ok(REG_FOLD_CYCLES, value);
    check_stall_rate("fold", fold_edge, fold_edge + longint'(value));
    read_ok(REG_CONFIG, config_value);
    if ((longint'(value) - longint'(frozen)) * longint'(config_value[3:0]) > 27000 * 4)
      fail($sformatf("fold took %0d unfrozen cycles (%0d cycles, %0d frozen), over 27,000 scaled by N / 4 at N = %0d",
                     longint'(value) - longint'(frozen), value, frozen, config_value[3:0]));
    write_ok(REG_STATUS, ST_FOLD_DONE);

    coef_start(READY_RANDOM, 1);
    injector_stop = 0;
    injector_accesses = 0;
    injector_edges.delete();
    fork
      inject_bank_reads(1, CMD_SOLVE);
      begin
        wait_coefficients(60000);
        wait_status(ST_SOLVE_DONE, 2000, value);
        injector_stop = 1;
      end
    join
    solve_edge = injector_command_edge;
    frozen = injector_accesses + injected_since(solve_edge);
    expect_register(REG_STALL_CYCLES, frozen, "STALL_CYCLES against the bank reads and injected stalls in the solve");
    check_stall_rate("solve", solve_edge, coef_last_edge);
    $display("%0d region 0 words checked in the solve, %0d left unchecked", injector_checked, injector_unchecked);
    solve_results(1);
    coef_abandon();

    checked = injector_checked;
    injector_stop = 0;
    fork
      inject_bank_reads(1, 32'h0);
      begin
        wait (injector_checked >= checked + 32);
        injector_stop = 1;
      end
    join
    $display("%0d region 0 words checked", injector_checked);
  endtask

  task automatic test_blocks();
    load_case("blocks");
    if (case_blocks < 2 || !expect_saturation)
      fail("the blocks case should have several blocks and saturate");
    run_case("blocks", READY_HIGH, 0);
  endtask

  task automatic test_singular();
    load_case("singular");
    if (!expect_singular)
      fail("the singular case does not expect the singular status");
    run_case("singular", READY_HIGH, 0);
    solve_written_matrix();
  endtask

  // expected solve of a matrix written over AXI, step by step as in the
  // arithmetic document

  longint matrix_i [23][24];
  longint matrix_q [23][24];
  longint row_i [24];
  longint row_q [24];
  longint diagonal [23];
  longint inverse_y [23];
  longint inverse_e [23];
  longint largest_norm;

  // rotations whose m16 * t lies half-way and is rounded down to even, where
  // rounding half up would give another y
  typedef struct {
    int row;
    int stage;
    longint m16;
  } halfway_rotation_t;
  halfway_rotation_t halfway_rotations [$];

  function automatic longint rne64(input longint value, input int bits);
    longint quotient;
    longint remainder;
    if (bits == 0)
      return value;
    quotient = value >>> bits;
    remainder = value - (quotient <<< bits);
    if (remainder > (64'sd1 <<< (bits - 1)) || (remainder == (64'sd1 <<< (bits - 1)) && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  function automatic logic signed [127:0] rne128(input logic signed [127:0] value, input int bits);
    logic signed [127:0] quotient;
    logic signed [127:0] remainder;
    logic signed [127:0] half;
    quotient = value >>> bits;
    remainder = value - (quotient <<< bits);
    half = 128'sd1 <<< (bits - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  function automatic longint wide_to_32(input logic signed [127:0] value);
    if (value > 128'sh7fff_ffff)
      return 64'sh7fff_ffff;
    if (value < -128'sh8000_0000)
      return -64'sh8000_0000;
    return longint'(value);
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic longint signed_limit(input int width);
    return (64'sd1 <<< (width - 1)) - 1;
  endfunction

  function automatic longint rsqrt_table(input longint index);
    return longint'($floor(131072.0 / $sqrt((real'(index) + 0.5) / 64.0) + 0.5));
  endfunction

  // rotation of stage k against the pivot x, then the row's other columns
  task automatic rotate_stage(input int row, input int k);
    longint norm;
    longint scaled;
    longint table_value;
    longint m16;
    longint t;
    longint product;
    longint u;
    longint y;
    longint y_up;
    longint c;
    longint s_i;
    longint s_q;
    longint t_i;
    longint t_q;
    longint old_i;
    longint old_q;
    int length;
    int e;
    norm = diagonal[k] * diagonal[k] + row_i[k] * row_i[k] + row_q[k] * row_q[k];
    if (norm > largest_norm)
      largest_norm = norm;
    if (norm == 0) begin
      c = 65536;
      s_i = 0;
      s_q = 0;
    end else begin
      length = 0;
      while (length < 48 && (norm >>> length) != 0)
        length++;
      e = (48 - length) >> 1;
      scaled = norm <<< (2 * e);
      table_value = rsqrt_table(scaled >>> 40);
      m16 = scaled >>> 30;
      t = rne64(table_value * table_value, 17);
      product = m16 * t;
      u = rne64(product, 16);
      y = rne64(table_value * (3 * 131072 - u), 18);
      if (y > 131072)
        y = 131072;

      // half-way product, u rounded down to even
      if (product[16:0] == 17'h0_8000) begin
        y_up = rne64(table_value * (3 * 131072 - ((product + 64'sh8000) >>> 16)), 18);
        if (y_up > 131072)
          y_up = 131072;
        if (y_up != y)
          halfway_rotations.push_back('{row, k, m16});
      end

      c = clamp(rne64(diagonal[k] * y, 24 - e), -signed_limit(18) - 1, signed_limit(18));
      s_i = clamp(rne64(row_i[k] * y, 24 - e), -signed_limit(18) - 1, signed_limit(18));
      s_q = clamp(rne64(row_q[k] * y, 24 - e), -signed_limit(18) - 1, signed_limit(18));
      diagonal[k] = clamp(rne64(diagonal[k] * c + row_i[k] * s_i + row_q[k] * s_q, 16), 0, (64'sd1 <<< 23) - 1);
      inverse_y[k] = y;
      inverse_e[k] = e;
    end

    for (int j = k + 1; j < 24; j++) begin
      old_i = (k == row) ? 0 : matrix_i[k][j];
      old_q = (k == row) ? 0 : matrix_q[k][j];
      t_i = rne64(c * old_i + s_i * row_i[j] + s_q * row_q[j], 16);
      t_q = rne64(c * old_q + s_i * row_q[j] - s_q * row_i[j], 16);
      row_i[j] = clamp(rne64(c * row_i[j] - s_i * old_i + s_q * old_q, 16), -signed_limit(24) - 1, signed_limit(24));
      row_q[j] = clamp(rne64(c * row_q[j] - s_i * old_q - s_q * old_i, 16), -signed_limit(24) - 1, signed_limit(24));
      matrix_i[k][j] = clamp(t_i, -signed_limit(24) - 1, signed_limit(24));
      matrix_q[k][j] = clamp(t_q, -signed_limit(24) - 1, signed_limit(24));
    end
  endtask

  // working matrix from region 0 in matrix_i and matrix_q, triangle back in
  // them, coefficients to coef_words
  task automatic expected_solve(input int block_shift, input int coef_shift);
    longint working_i [23][24];
    longint working_q [23][24];
    longint w_i [23];
    longint w_q [23];
    logic signed [127:0] sum_i;
    logic signed [127:0] sum_q;
    logic signed [127:0] element_i;
    logic signed [127:0] element_q;
    logic signed [127:0] known_i;
    logic signed [127:0] known_q;
    logic signed [127:0] inverse;
    longint coefficient_i;
    longint coefficient_q;
    expect_singular = 0;
    expect_saturation = 0;
    largest_norm = 0;
    halfway_rotations.delete();

    for (int i = 0; i < 23; i++)
      for (int j = 0; j < 24; j++) begin
        working_i[i][j] = 0;
        working_q[i][j] = 0;
      end
    for (int i = 0; i < 23; i++)
      for (int j = i; j < 24; j++) begin
        working_i[i][j] = clamp(rne64(matrix_i[i][j], block_shift), -signed_limit(24) - 1, signed_limit(24));
        working_q[i][j] = clamp(rne64(matrix_q[i][j], block_shift), -signed_limit(24) - 1, signed_limit(24));
        if (i < j && j < 23) begin
          working_i[j][i] = working_i[i][j];
          working_q[j][i] = clamp(-working_q[i][j], -signed_limit(24) - 1, signed_limit(24));
        end
      end

    foreach (diagonal[k]) begin
      diagonal[k] = 0;
      inverse_y[k] = 0;
      inverse_e[k] = 0;
    end
    for (int i = 0; i < 23; i++)
      for (int j = 0; j < 24; j++) begin
        matrix_i[i][j] = 0;
        matrix_q[i][j] = 0;
      end
    for (int i = 0; i < 23; i++) begin
      for (int j = 0; j < 24; j++) begin
        row_i[j] = working_i[i][j];
        row_q[j] = working_q[i][j];
      end
      for (int k = 0; k <= i; k++)
        rotate_stage(i, k);
    end

    for (int k = 22; k >= 0; k--) begin
      sum_i = matrix_i[k][23];
      sum_q = matrix_q[k][23];
      sum_i = sum_i <<< 16;
      sum_q = sum_q <<< 16;
      for (int j = k + 1; j < 23; j++) begin
        element_i = matrix_i[k][j];
        element_q = matrix_q[k][j];
        known_i = w_i[j];
        known_q = w_q[j];
        sum_i -= element_i * known_i - element_q * known_q;
        sum_q -= element_i * known_q + element_q * known_i;
      end
      inverse = inverse_y[k];
      w_i[k] = wide_to_32(rne128(sum_i * inverse, 40 - int'(inverse_e[k])));
      w_q[k] = wide_to_32(rne128(sum_q * inverse, 40 - int'(inverse_e[k])));
      if (inverse_y[k] == 0)
        expect_singular = 1;
      coefficient_i = rne64(w_i[k], coef_shift);
      coefficient_q = rne64(w_q[k], coef_shift);
      if (coefficient_i != clamp(coefficient_i, -signed_limit(18) - 1, signed_limit(18)) ||
          coefficient_q != clamp(coefficient_q, -signed_limit(18) - 1, signed_limit(18)))
        expect_saturation = 1;
      coefficient_i = clamp(coefficient_i, -signed_limit(18) - 1, signed_limit(18));
      coefficient_q = clamp(coefficient_q, -signed_limit(18) - 1, signed_limit(18));
      coef_words[k] = {1'b0, 18'(coefficient_q), 18'(coefficient_i)};
    end
  endtask

  // Region 0 holds two nonzero entries and zeros, so that row 1 meets a pivot
  // whose norm is above 2**46 and every later rotation has C = 1. The case
  // files keep norms below 2**45 through their block shift.
  task automatic solve_written_matrix();
    int column;
    for (int i = 0; i < 23; i++)
      for (int j = 0; j < 24; j++) begin
        matrix_i[i][j] = 0;
        matrix_q[i][j] = 0;
      end
    matrix_i[0][1] = 64'sh70_0000;
    matrix_q[0][1] = -64'sh60_0000;
    matrix_i[1][23] = 64'sh12_3456;
    matrix_q[1][23] = -64'sh0a_bcde;

    for (int tile = 0; tile < 6; tile++)
      for (int word = 0; word < 128; word++)
        if (region0_entry(tile, word)) begin
          column = region0_column(tile, word);
          bank_write(tile, 0, word, 32'(matrix_i[word & 31][column]));
          bank_write(tile, 1, word, 32'(matrix_q[word & 31][column]));
        end
    write_ok(REG_SHIFT, 32'h0);
    expected_solve(0, 0);
    if (largest_norm < (64'sd1 <<< 46))
      fail($sformatf("written matrix: largest norm 0x%012h, expected at least 2**46", largest_norm));
    $display("written matrix: largest norm 0x%012h, coefficient 0 expected 0x%09h", largest_norm, coef_words[0][35:0]);
    clear_status();
    solve_case(READY_HIGH, 0);
  endtask

  // The case's matrix is written over AXI and solved as it stands. Row 22
  // meets a product m16 * t exactly half-way between two values of u at
  // stages 3, 11 and 22, so a design that rounds u half up fails on the
  // coefficients. The bench's own solve must agree with the case files and
  // meet those three rotations, and no others.
  task automatic test_newton_ties();
    logic [36:0] case_coefficients [TERMS];
    int expected_stages [3] = '{3, 11, 22};
    int column;
    string found;
    load_case("newton_ties");
    if (case_blocks != 0)
      fatal("the newton_ties case should have no samples");

    // bench arithmetic
    for (int i = 0; i < 23; i++)
      for (int j = 0; j < 24; j++) begin
        matrix_i[i][j] = 0;
        matrix_q[i][j] = 0;
      end
    for (int tile = 0; tile < 6; tile++)
      for (int word = 0; word < 128; word++)
        if (region0_entry(tile, word)) begin
          column = region0_column(tile, word);
          matrix_i[word & 31][column] = longint'(signed'(region0_words[tile * 256 + word][31:0]));
          matrix_q[word & 31][column] = longint'(signed'(region0_words[tile * 256 + 128 + word][31:0]));
        end
    case_coefficients = coef_words;
    expected_solve(int'(config_words[0][12:8]), int'(config_words[0][20:16]));
    foreach (coef_words[k])
      if (coef_words[k] !== case_coefficients[k])
        fail($sformatf("bench arithmetic gives coefficient %0d 0x%09h, coef.hex 0x%09h", k, coef_words[k][35:0],
                       case_coefficients[k][35:0]));
    if ({expect_singular, expect_saturation} != status_words[0][1:0])
      fail($sformatf("bench arithmetic gives status bits %0b%0b, status.hex 0x%08h", expect_singular,
                     expect_saturation, status_words[0][31:0]));
    coef_words = case_coefficients;
    expect_saturation = status_words[0][0];
    expect_singular = status_words[0][1];

    // half-way rotations
    found = "";
    foreach (halfway_rotations[n])
      found = {found, $sformatf(" (%0d, %0d) m16 0x%05h", halfway_rotations[n].row, halfway_rotations[n].stage,
                                halfway_rotations[n].m16)};
    $display("newton_ties: %0d half-way products rounded down to even that half up would change:%s",
             halfway_rotations.size(), halfway_rotations.size() == 0 ? " none" : found);
    if (halfway_rotations.size() != 3)
      fail($sformatf("%0d half-way rotations, expected (22, 3), (22, 11) and (22, 22)", halfway_rotations.size()));
    else
      foreach (halfway_rotations[n])
        if (halfway_rotations[n].row != 22 || halfway_rotations[n].stage != expected_stages[n])
          fail($sformatf("half-way rotation %0d at (%0d, %0d), expected (22, %0d)", n, halfway_rotations[n].row,
                         halfway_rotations[n].stage, expected_stages[n]));

    // region 0 and shifts over axi
    for (int tile = 0; tile < 6; tile++)
      for (int word = 0; word < 128; word++)
        if (region0_entry(tile, word)) begin
          bank_write(tile, 0, word, region0_words[tile * 256 + word][31:0]);
          bank_write(tile, 1, word, region0_words[tile * 256 + 128 + word][31:0]);
        end
    write_ok(REG_SHIFT, config_words[0][31:0]);
    clear_status();
    solve_case(READY_HIGH, 0);
  endtask

  // Samples start at least P = 200 / N cycles apart (rounded up), so value 23
  // of sample m goes out no earlier than m * P + 24 cycles after the fold
  // command. With that many samples to read before the buffer empties, the
  // last read waits for value 23 of sample samples - 1 - READ_AHEAD.
  function automatic longint earliest_open(input int samples);
    int read_ahead;
    read_ahead = READ_AHEAD;
    if (fault_name == "read_ahead")
      read_ahead = READ_AHEAD - 1;
    return longint'(samples - 1 - read_ahead) * longint'((200 + mults_per_tile - 1) / mults_per_tile) + 24;
  endfunction

  // Block 0 is captured before the fold, or with it when with_capture is
  // set, and block 1 is armed arm_offset cycles into the fold. Returns the
  // cycle of the fold at which the capture of block 1 opened.
  task automatic mid_fold_pass(input string what, input bit with_capture, input int arm_offset,
                               output longint open_offset);
    longint fold_edge;
    longint arm_edge;
    logic [31:0] value;
    if (with_capture) begin
      command(CMD_ARM | CMD_FOLD | new_acc_bit());
      fold_edge = write_accept_edge;
      track_fold(0);
      stream_block(0, 2);
      wait_until_edge(fold_edge + longint'(arm_offset));
      command(CMD_ARM);
    end else begin
      command(CMD_ARM);
      stream_block(0, 2);
      if (arm_offset == 0) begin
        command(CMD_ARM | CMD_FOLD | new_acc_bit());
        fold_edge = write_accept_edge;
        track_fold(BLOCK_SAMPLES);
      end else begin
        command(CMD_FOLD | new_acc_bit());
        fold_edge = write_accept_edge;
        track_fold(BLOCK_SAMPLES);
        wait_until_edge(fold_edge + longint'(arm_offset));
        command(CMD_ARM);
      end
    end
    arm_edge = write_accept_edge;

    fork
      stream_block(1, 8);
      begin
        read_status(value);
        if ((value & (ST_ARMED | ST_FOLD_BUSY)) != (ST_ARMED | ST_FOLD_BUSY))
          fail($sformatf("%s: STATUS 0x%08h after ARM in the fold, expected armed and fold busy", what, value));
      end
    join
    open_offset = stream_first_edge - fold_edge;
    read_ok(REG_STALL_CYCLES, value);
    $display("%s: block 1 armed %0d cycles into the fold, opened at %0d, %0d frozen cycles",
             what, arm_edge - fold_edge, open_offset, value);
    finish_fold(fold_edge, 0);
    solve_case(READY_HIGH, 0);
    clear_status();
  endtask

  task automatic test_capture_mid_fold();
    longint open_offset;
    load_case("capture_mid_fold");
    if (case_blocks != 2 || !case_new_acc)
      fatal("the capture_mid_fold case needs two blocks and NEW_ACC");
    read_multipliers();
    configure_case(0);
    clear_status();
    mid_fold_pass("fold with capture", 1, $urandom_range(600, int'(earliest_open(BLOCK_SAMPLES)) - 2000), open_offset);
    mid_fold_pass("armed at fold start", 0, 0, open_offset);
    mid_fold_pass("armed just before the open", 0, int'(open_offset) - $urandom_range(20, 200), open_offset);
  endtask

  task automatic test_backpressure();
    longint fold_edge;
    longint first_done;
    load_case("workload");
    configure_case(0);
    clear_status();
    capture_and_fold(fold_edge);
    poll_fold_end(fold_edge, 0, first_done);
    finish_fold(fold_edge, 0);
    solve_case(READY_STRETCH, 0);
    status_sweep(first_done);
  endtask

  // status sweep

  // STATUS read back to back from the given cycle of a fold until it shows
  // the fold done. Returns the cycle of the first read accepted after the
  // fold ended, and checks that the read before it came 8 cycles earlier.
  task automatic poll_fold_end(input longint fold_edge, input longint from_offset, output longint done_offset);
    logic [31:0] value;
    longint previous;
    wait_until_edge(fold_edge + from_offset);
    previous = -1;
    forever begin
      read_status(value);
      if ((value & ST_FOLD_DONE) != 0)
        break;
      previous = read_accept_edge - fold_edge;
      if (previous > 40000)
        fatal("fold not done 40000 cycles after its command");
    end
    done_offset = read_accept_edge - fold_edge;
    if (previous < 0 || done_offset - previous != 8)
      fail($sformatf("fold end not straddled by back-to-back reads (%0d and %0d cycles after FOLD)",
                     previous, done_offset));
  endtask

  // Coefficient 0 is taken a chosen number of cycles from the address
  // handshake of a STATUS read. Coefficients 3 to 0 wait in the full queue
  // with coef_ready low and are taken in four cycles once it rises, and six
  // reads back to back put an address handshake every 8 cycles around the
  // take. Returns the take's offset from each handshake.
  task automatic solve_take_sweep(input int shift, ref int offsets [$]);
    longint first_read;
    longint take;
    longint read_edges [$];
    logic [31:0] value;
    write_ok(REG_STATUS, ST_SOLVE_DONE);
    coef_start(READY_HOLD, 1);
    command(CMD_SOLVE);
    wait (coef_count == TERMS - 4);
    clk_steps(400);
    if (coef_held == 0 || coef_count != TERMS - 4)
      fail($sformatf("coefficient %0d not waiting after 400 cycles with coef_ready low", coef_index));

    cfg_align();
    first_read = clk_edges + 2;
    take = first_read + 20 + longint'(shift);
    fork
      repeat (6) begin
        read_status(value);
        read_edges.push_back(read_accept_edge);
      end
      begin
        wait_until_edge(take - 5);
        #(quarter_ns);
        coef_release = 1;
      end
    join
    wait_coefficients(100);
    if (coef_last_edge != take || read_edges[0] != first_read)
      fail($sformatf("coefficient 0 taken at cycle %0d with the first read at %0d, planned %0d and %0d",
                     coef_last_edge, read_edges[0], take, first_read));
    foreach (read_edges[i])
      offsets.push_back(int'(coef_last_edge - read_edges[i]));
    solve_results(1);
    coef_abandon();
  endtask

  // Three more folds start their back-to-back STATUS reads 2, 4 and 6 cycles
  // later against the fold's end than the first, so that together the reads
  // meet every cfg_clk edge near the end, and eight solves put the take of
  // coefficient 0 at every clk offset from -16 to 16 of a read's address
  // handshake.
  task automatic status_sweep(input longint first_done);
    longint fold_edge;
    longint done_offset;
    bit fold_phases [4];
    int offsets [$];
    bit covered [int];
    int lowest;
    int highest;
    fold_phases[0] = 1;
    for (int pass = 1; pass < 4; pass++) begin
      command(CMD_ARM);
      stream_block(0, 2);
      command(CMD_FOLD | new_acc_bit());
      fold_edge = write_accept_edge;
      poll_fold_end(fold_edge, first_done - 42 + 2 * pass, done_offset);
      fold_phases[((int'(done_offset - first_done) % 8 + 8) % 8) / 2] = 1;
      write_ok(REG_STATUS, ST_FOLD_DONE);
    end
    foreach (fold_phases[i])
      if (!fold_phases[i])
        fail($sformatf("no fold read at phase %0d of the fold end", 2 * i));

    for (int shift = -4; shift < 4; shift++)
      solve_take_sweep(shift, offsets);
    lowest = offsets[0];
    highest = offsets[0];
    foreach (offsets[i]) begin
      covered[offsets[i]] = 1;
      lowest = offsets[i] < lowest ? offsets[i] : lowest;
      highest = offsets[i] > highest ? offsets[i] : highest;
    end
    for (int offset = -16; offset <= 16; offset++)
      if (!covered.exists(offset))
        fail($sformatf("no STATUS read %0d cycles from the take of coefficient 0", offset));
    $display("status sweep: fold ends read at 4 phases, coefficient 0 taken %0d to %0d cycles from a read",
             lowest, highest);
  endtask

  // axi run

  task automatic check_rw(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] pattern);
    logic [31:0] value;
    write_ok(address, pattern);
    read_ok(address, value);
    if (value !== (pattern & mask))
      fail($sformatf("register 0x%02h written 0x%08h reads 0x%08h, expected 0x%08h",
                     address, pattern, value, pattern & mask));
  endtask

  task automatic check_read_only(input logic [7:0] address);
    logic [31:0] previous;
    logic [31:0] value;
    read_ok(address, previous);
    write_ok(address, ~previous);
    read_ok(address, value);
    if (value !== previous)
      fail($sformatf("read-only register 0x%02h changed from 0x%08h to 0x%08h", address, previous, value));
  endtask

  task automatic bank_write(input int tile, input int bank, input int word, input logic [31:0] data);
    write_ok(REG_BANK_ADDR, bank_address(tile, bank, word));
    write_ok(REG_BANK_WDATA, data);
  endtask

  task automatic bank_expect(input int tile, input int bank, input int word, input logic [31:0] expected,
                             input string what);
    logic [31:0] value;
    write_ok(REG_BANK_ADDR, bank_address(tile, bank, word));
    read_ok(REG_BANK_RDATA, value);
    if (value !== expected)
      fail($sformatf("%s: tile %0d bank %0d word %0d reads 0x%08h, expected 0x%08h",
                     what, tile, bank, word, value, expected));
  endtask

  // a refused command sets the command error and changes nothing else
  task automatic refused_command(input logic [31:0] bits, input string what);
    logic [31:0] previous;
    logic [31:0] value;
    read_status(previous);
    command(bits);
    read_status(value);
    if (value !== (previous | ST_COMMAND_ERROR))
      fail($sformatf("%s refused: STATUS 0x%08h, expected 0x%08h", what, value, previous | ST_COMMAND_ERROR));
    write_ok(REG_STATUS, ST_COMMAND_ERROR);
    read_status(value);
    if (value !== previous)
      fail($sformatf("%s: STATUS 0x%08h after clearing the command error, expected 0x%08h", what, value, previous));
  endtask

  task automatic accepted_command(input logic [31:0] bits, input logic [31:0] expected, input string what);
    logic [31:0] value;
    command(bits);
    read_status(value);
    if ((value & ~ST_SATURATION & ~ST_SINGULAR) !== expected)
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic test_handshakes();
    logic [31:0] value;
    logic [31:0] held_data;
    logic [31:0] old_term;
    bit held;
    int response;

    // address ahead of data, then data ahead of address
    for (int order = 0; order < 2; order++) begin
      cfg_align();
      s_axi_awaddr = REG_SHIFT;
      s_axi_wdata = order == 0 ? 32'h0001_0203 : 32'h0004_0506;
      s_axi_awvalid = order == 0;
      s_axi_wvalid = order == 1;
      repeat (3) begin
        #(cfg_sample_gap_ns);
        if (s_axi_awready || s_axi_wready)
          fail($sformatf("write accepted with only %s valid", order == 0 ? "awvalid" : "wvalid"));
        cfg_step();
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      write_ok(REG_SHIFT, order == 0 ? 32'h0001_0203 : 32'h0004_0506);
      expect_register(REG_SHIFT, order == 0 ? 32'h0001_0203 : 32'h0004_0506, "SHIFT after split write");
    end

    // write response held: no second write is accepted
    cfg_align();
    s_axi_bready = 1'b0;
    s_axi_awaddr = REG_BLOCKS;
    s_axi_wdata = 32'h0000_1234;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (s_axi_awvalid) begin
      #(cfg_sample_gap_ns);
      value[0] = s_axi_awready;
      cfg_step();
      if (value[0]) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_awaddr = REG_BLOCKS;
    s_axi_wdata = 32'h0000_5678;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    repeat (6) begin
      #(cfg_sample_gap_ns);
      if (s_axi_awready || s_axi_wready)
        fail("second write accepted while a write response waits");
      cfg_step();
    end
    #(cfg_sample_gap_ns);
    if (!s_axi_bvalid || s_axi_bresp != 2'b00)
      fail($sformatf("write response not held: bvalid %0b bresp %0d", s_axi_bvalid, s_axi_bresp));
    cfg_step();
    s_axi_bready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    cfg_step();
    write_ok(REG_BLOCKS, 32'h0000_5678);
    expect_register(REG_BLOCKS, 32'h0000_5678, "BLOCKS after held response");

    // read response held: no second read is accepted and rdata stays
    cfg_align();
    s_axi_rready = 1'b0;
    s_axi_araddr = REG_BLOCKS;
    s_axi_arvalid = 1'b1;
    while (s_axi_arvalid) begin
      #(cfg_sample_gap_ns);
      value[0] = s_axi_arready;
      cfg_step();
      if (value[0]) s_axi_arvalid = 1'b0;
    end
    s_axi_araddr = REG_SHIFT;
    s_axi_arvalid = 1'b1;
    held = 0;
    held_data = 32'h0;
    repeat (6) begin
      #(cfg_sample_gap_ns);
      if (s_axi_arready)
        fail("second read accepted while a read response waits");
      if (s_axi_rvalid) begin
        if (held && s_axi_rdata !== held_data)
          fail("rdata changed while rvalid waited for rready");
        held = 1;
        held_data = s_axi_rdata;
      end
      cfg_step();
    end
    #(cfg_sample_gap_ns);
    if (!s_axi_rvalid || s_axi_rdata !== 32'h0000_5678)
      fail($sformatf("read response not held: rvalid %0b rdata 0x%08h", s_axi_rvalid, s_axi_rdata));
    cfg_step();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    cfg_step();
    cfg_step();

    // a read and a write outstanding together
    read_ok(REG_TERM + 8'd20, old_term);
    fork
      write_ok(REG_SHIFT, 32'h0011_0a05);
      expect_register(REG_BLOCKS, 32'h0000_5678, "BLOCKS read beside a write");
    join
    fork
      write_ok(REG_TERM + 8'd20, 32'h0000_02a5);
      begin
        read_ok(REG_TERM + 8'd20, value);
        if (value !== old_term && value !== 32'h0000_02a5)
          fail($sformatf("TERM[5] read beside its write gives 0x%08h, expected 0x%08h or 0x000002a5",
                         value, old_term));
      end
    join
    expect_register(REG_SHIFT, 32'h0011_0a05, "SHIFT written beside a read");
    expect_register(REG_TERM + 8'd20, 32'h0000_02a5, "TERM[5] written beside its read");
    write_ok(REG_SHIFT, 32'h0003_0201);
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] data;
    int response;
    logic [7:0] unmapped [8] = '{8'h34, 8'h38, 8'h3c, 8'h40, 8'h60, 8'h7c, 8'hdc, 8'hfc};
    int tiles [12] = '{0, 5, 2, 3, 1, 4, 0, 5, 3, 2, 4, 1};
    int words [12] = '{0, 255, 127, 128, 37, 200, 0, 255, 99, 160, 31, 224};
    logic [31:0] patterns [12];

    // reset values
    expect_status(32'h0, "STATUS after reset");
    expect_register(REG_SHIFT, 32'h0, "SHIFT after reset");
    expect_register(REG_BLOCKS, 32'h0, "BLOCKS after reset");
    expect_register(REG_FOLD_CYCLES, 32'h0, "FOLD_CYCLES after reset");
    expect_register(REG_SOLVE_CYCLES, 32'h0, "SOLVE_CYCLES after reset");
    expect_register(REG_STALL_CYCLES, 32'h0, "STALL_CYCLES after reset");
    expect_register(REG_LOOP_MAX, 32'h0, "LOOP_MAX after reset");
    expect_register(REG_BANK_ADDR, 32'h0, "BANK_ADDR after reset");
    expect_register(REG_BANK_WDATA, 32'h0, "BANK_WDATA after reset");
    expect_register(REG_BANK_RDATA, 32'h0, "BANK_RDATA after reset");
    expect_register(REG_ROTATIONS, 32'h0, "ROTATIONS after reset");
    for (int k = 0; k < TERMS; k++)
      expect_register(REG_TERM + 8'(4 * k), 32'h0, $sformatf("TERM[%0d] after reset", k));
    read_ok(REG_CONFIG, value);
    if (value[31:4] != 0 || value[3:0] < 3 || value[3:0] > 6)
      fail($sformatf("CONFIG 0x%08h, expected 3 to 6 multipliers", value));
    read_ok(REG_CMD, value);

    // read and write
    foreach (patterns[i]) patterns[i] = $urandom;
    for (int i = 0; i < 4; i++) begin
      data = i == 0 ? 32'hffff_ffff : i == 1 ? 32'h0 : i == 2 ? 32'ha5a5_a5a5 : 32'h5a5a_5a5a;
      check_rw(REG_SHIFT, 32'h001f_1f1f, data);
      check_rw(REG_BLOCKS, 32'h0000_ffff, data);
      check_rw(REG_BANK_WDATA, 32'hffff_ffff, data);
    end
    check_rw(REG_BANK_ADDR, 32'h0000_0fff, 32'hffff_fdff);
    check_rw(REG_BANK_ADDR, 32'h0000_0fff, 32'h0);
    check_rw(REG_BANK_ADDR, 32'h0000_0fff, 32'ha5a5_a4a5);
    check_rw(REG_BANK_ADDR, 32'h0000_0fff, 32'h5a5a_5a5a);
    for (int k = 0; k < TERMS; k++)
      write_ok(REG_TERM + 8'(4 * k), 32'hffff_fc00 | (32'(k) * 32'd41 + 32'd7));
    for (int k = 0; k < TERMS; k++)
      expect_register(REG_TERM + 8'(4 * k), (32'(k) * 32'd41 + 32'd7) & 32'h3ff, $sformatf("TERM[%0d]", k));
    check_rw(REG_TERM + 8'd88, 32'h3ff, 32'hffff_ffff);
    write_ok(REG_SHIFT, 32'h0003_0201);
    write_ok(REG_BLOCKS, 32'h0000_0002);

    // read-only registers ignore writes
    check_read_only(REG_FOLD_CYCLES);
    check_read_only(REG_SOLVE_CYCLES);
    check_read_only(REG_STALL_CYCLES);
    check_read_only(REG_LOOP_MAX);
    check_read_only(REG_BANK_RDATA);
    check_read_only(REG_ROTATIONS);
    check_read_only(REG_CONFIG);

    // unmapped addresses
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hffff_ffff, response);
      if (response != SLVERR)
        fail($sformatf("write to unmapped 0x%02h answered %0d, expected SLVERR", unmapped[i], response));
      axi_read(unmapped[i], value, response);
      if (response != SLVERR)
        fail($sformatf("read of unmapped 0x%02h answered %0d, expected SLVERR", unmapped[i], response));
    end
    expect_register(REG_SHIFT, 32'h0003_0201, "SHIFT after unmapped writes");
    expect_register(REG_BLOCKS, 32'h0000_0002, "BLOCKS after unmapped writes");
    expect_status(32'h0, "STATUS after unmapped writes");

    // bank words while idle, both banks of several tiles
    for (int i = 0; i < 12; i++)
      bank_write(tiles[i], i / 6, words[i], patterns[i]);
    for (int i = 0; i < 12; i++)
      bank_expect(tiles[i], i / 6, words[i], patterns[i], "idle bank write");
    expect_register(REG_BANK_WDATA, patterns[11], "BANK_WDATA after bank writes");

    test_handshakes();

    // commands while a fold waits for samples
    clear_status();
    bank_write(3, 0, 'h85, 32'h1111_2222);
    accepted_command(CMD_ARM, ST_ARMED, "ARM");
    refused_command(CMD_ARM, "ARM while armed");
    accepted_command(CMD_FOLD | CMD_NEW_ACC, ST_ARMED | ST_FOLD_BUSY, "FOLD");
    clk_align();
    #(half_ns);
    if (!cap_ready)
      fail("cap_ready low with a capture armed and an empty buffer");
    refused_command(CMD_FOLD, "FOLD while a fold is busy");
    refused_command(CMD_SOLVE, "SOLVE while a fold is busy");
    axi_write(REG_BANK_WDATA, 32'h3333_4444, response);
    if (response != SLVERR)
      fail($sformatf("BANK_WDATA write during a fold answered %0d, expected SLVERR", response));
    expect_register(REG_BANK_WDATA, 32'h1111_2222, "BANK_WDATA after a refused write");
    bank_expect(3, 0, 'h85, 32'h1111_2222, "bank word after a refused write in a fold");
    write_ok(REG_STATUS, ST_ARMED | ST_FOLD_BUSY | ST_SOLVE_BUSY | ST_CORE_RESET | 32'hffff_fe00);
    expect_status(ST_ARMED | ST_FOLD_BUSY, "STATUS after writing ones to its other bits");
    command(CMD_CORE_RESET);
    expect_status(32'h0, "STATUS after the core reset ends the fold");
    expect_register(REG_SHIFT, 32'h0003_0201, "SHIFT after the core reset");

    // commands during a solve
    bank_write(1, 1, 'h03, 32'h5555_6666);
    coef_start(READY_HIGH, 0);
    accepted_command(CMD_SOLVE, ST_SOLVE_BUSY, "SOLVE");
    refused_command(CMD_SOLVE, "SOLVE while a solve is busy");
    refused_command(CMD_FOLD, "FOLD while a solve is busy");
    accepted_command(CMD_ARM, ST_SOLVE_BUSY | ST_ARMED, "ARM during a solve");
    axi_write(REG_BANK_WDATA, 32'h7777_8888, response);
    if (response != SLVERR)
      fail($sformatf("BANK_WDATA write during a solve answered %0d, expected SLVERR", response));
    bank_expect(1, 1, 'h03, 32'h5555_6666, "bank word after a refused write in a solve");
    wait_coefficients(20000);
    solve_results(0);
    coef_abandon();
    read_status(value);
    if ((value & ~(ST_SATURATION | ST_SINGULAR)) !== (ST_SOLVE_DONE | ST_ARMED))
      fail($sformatf("STATUS 0x%08h after the solve, expected solve done and armed", value));
    write_ok(REG_STATUS, ST_SOLVE_DONE | ST_SATURATION | ST_SINGULAR);
    expect_status(ST_ARMED, "STATUS after clearing the sticky bits");
    refused_command(CMD_ARM, "ARM while armed");
    command(CMD_CORE_RESET);
    expect_status(32'h0, "STATUS after the core reset disarms");
    expect_register(REG_BANK_WDATA, 32'h5555_6666, "BANK_WDATA after the core reset");
  endtask

  // resets run

  task automatic expect_reset_registers(input string what);
    expect_register(REG_SHIFT, 32'h0, what);
    expect_register(REG_BLOCKS, 32'h0, what);
    expect_register(REG_TERM, 32'h0, what);
    expect_register(REG_TERM + 8'd88, 32'h0, what);
    expect_register(REG_BANK_ADDR, 32'h0, what);
    expect_register(REG_BANK_WDATA, 32'h0, what);
    expect_register(REG_BANK_RDATA, 32'h0, what);
    expect_register(REG_FOLD_CYCLES, 32'h0, what);
    expect_register(REG_STALL_CYCLES, 32'h0, what);
  endtask

  // rst_n of minimum length, with a status read presented inside it that
  // must be accepted in the first cycle after the release
  task automatic rst_n_with_read(input string what);
    logic [31:0] value;
    int response;
    fork
      reset_pulse(8);
      begin
        clk_steps(2);
        axi_read_run(REG_STATUS, 1, value, response);
      end
    join
    if (response != OKAY || value !== 32'h0)
      fail($sformatf("%s: first STATUS read after rst_n gives 0x%08h (response %0d)", what, value, response));
    if (read_accept_cfg_edges > 4)
      fail($sformatf("%s: first read accepted %0d cfg_clk edges after rst_n rose", what, read_accept_cfg_edges));
    expect_capture_closed(8, what);
    expect_reset_registers({what, ", registers after rst_n"});
  endtask

  task automatic set_registers();
    configure_case(0);
    bank_write(4, 1, 'hfe, 32'hc0de_0001);
  endtask

  task automatic expect_kept_registers(input string what);
    expect_register(REG_SHIFT, config_words[0][31:0], what);
    expect_register(REG_BLOCKS, config_words[1][31:0], what);
    expect_register(REG_TERM, config_words[3][31:0], what);
    expect_register(REG_TERM + 8'd88, config_words[25][31:0], what);
    expect_register(REG_BANK_ADDR, bank_address(4, 1, 'hfe), what);
    expect_register(REG_BANK_WDATA, 32'hc0de_0001, what);
  endtask

  // CMD.CORE_RESET while traffic runs: the ports close, the write is answered
  // once the core is out of reset and the configuration stays
  task automatic core_reset_check(input string what);
    int response;
    logic [31:0] value;
    logic [31:0] bank_rdata;
    bit write_done;
    bit seen_in_reset;
    int accepts;
    longint command_edge;
    read_ok(REG_BANK_RDATA, bank_rdata);
    coef_ignore = 1;
    write_done = 0;
    seen_in_reset = 0;
    accepts = write_accepts;
    fork
      begin
        axi_write(REG_CMD, CMD_CORE_RESET, response);
        if (response != OKAY)
          fail($sformatf("%s: CORE_RESET answered %0d", what, response));
        write_done = 1;
      end
      begin
        while (!write_done) begin
          axi_read(REG_STATUS, value, response);
          if (response == OKAY && (value & ST_CORE_RESET) != 0)
            seen_in_reset = 1;
        end
      end
      begin
        wait (write_accepts != accepts);
        command_edge = clk_edges;
        wait_until_edge(command_edge + 6);
        while (!write_done || clk_edges < write_response_edge + 4) begin
          #(half_ns);
          if (cap_ready) fail($sformatf("%s: cap_ready high in the core reset", what));
          if (coef_valid) fail($sformatf("%s: coef_valid high in the core reset", what));
          clk_step();
        end
      end
    join
    stream_stop = 1;
    clk_steps(2);
    stream_stop = 0;
    if (write_response_edge - write_accept_edge < 8)
      fail($sformatf("%s: CORE_RESET answered %0d cycles after its command", what,
                     write_response_edge - write_accept_edge));
    if (!seen_in_reset)
      fail($sformatf("%s: STATUS never showed the core in reset", what));
    coef_abandon();
    coef_ignore = 0;

    read_ok(REG_FOLD_CYCLES, value);
    if (value !== 32'h0)
      fail($sformatf("%s: FOLD_CYCLES 0x%08h after the core reset", what, value));
    expect_register(REG_STALL_CYCLES, 32'h0, {what, ", STALL_CYCLES after the core reset"});
    expect_status(32'h0, {what, ", STATUS after the core reset"});
    expect_kept_registers({what, ", configuration after the core reset"});
    expect_register(REG_BANK_RDATA, bank_rdata, {what, ", BANK_RDATA after the core reset"});
    expect_capture_closed(8, what);
  endtask

  // the first ARM after a reset opens the capture port at once
  task automatic arm_after_reset(input string what);
    longint answered;
    command(CMD_ARM);
    answered = write_response_edge;
    clk_align();
    cap_valid = 1'b1;
    cap_obs = obs_words[0][31:0];
    cap_pd = pd_words[0][31:0];
    forever begin
      #(half_ns);
      if (cap_ready)
        break;
      clk_step();
      if (clk_edges > answered + 4) begin
        fail($sformatf("%s: cap_ready still low 4 cycles after ARM was answered", what));
        break;
      end
    end
    clk_step();
    cap_valid = 1'b0;
    command(CMD_CORE_RESET);
    expect_status(32'h0, {what, ", STATUS after disarming"});
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int response;
    int accepts;
    longint solve_start;
    load_case("workload");

    // rst_n during a capture
    set_registers();
    command(CMD_ARM);
    fork
      stream_block(0, 0);
      begin
        wait (stream_accepted >= $urandom_range(10, 400));
        rst_n_with_read("rst_n in a capture");
      end
    join
    arm_after_reset("rst_n in a capture");

    // core reset during a capture
    set_registers();
    command(CMD_ARM);
    fork
      stream_block(0, 0);
      begin
        wait (stream_accepted >= $urandom_range(10, 400));
        core_reset_check("core reset in a capture");
      end
    join
    arm_after_reset("core reset in a capture");

    // rst_n during a fold
    set_registers();
    command(CMD_ARM);
    stream_block(0, 2);
    command(CMD_FOLD | CMD_NEW_ACC);
    wait_until_edge(write_accept_edge + longint'($urandom_range(50, 3000)));
    rst_n_with_read("rst_n in a fold");

    // core reset during a fold, after a bank read has raised STALL_CYCLES
    set_registers();
    command(CMD_ARM);
    stream_block(0, 2);
    command(CMD_FOLD | CMD_NEW_ACC);
    write_ok(REG_BANK_ADDR, bank_address(4, 1, 'hfe));
    read_ok(REG_STALL_CYCLES, value);
    if (value == 0)
      fail("STALL_CYCLES still 0 after a bank read in a fold");
    wait_until_edge(write_accept_edge + longint'($urandom_range(50, 3000)));
    core_reset_check("core reset in a fold");

    // rst_n while a coefficient waits on coef_ready
    coef_start(READY_LOW, 0);
    command(CMD_SOLVE);
    solve_start = clk_edges;
    while (!coef_held) begin
      clk_step();
      if (clk_edges - solve_start > 20000)
        fatal("no coefficient offered in the solve before rst_n");
    end
    clk_steps($urandom_range(0, 8));
    coef_abandon();
    coef_ready_mode = READY_LOW;
    rst_n_with_read("rst_n in a coefficient transfer");
    coef_ready_mode = READY_HIGH;

    // core reset at a random point of a solve
    set_registers();
    coef_start(READY_RANDOM, 0);
    command(CMD_SOLVE);
    wait_until_edge(write_accept_edge + longint'($urandom_range(100, 6600)));
    core_reset_check("core reset in a solve");

    // rst_n inside the core reset
    set_registers();
    accepts = write_accepts;
    fork
      begin
        axi_write(REG_CMD, CMD_CORE_RESET, response);
        if (response != ABORTED)
          fail($sformatf("CORE_RESET cut by rst_n answered %0d", response));
      end
      begin
        wait (write_accepts != accepts);
        clk_steps($urandom_range(1, 6));
        rst_n_with_read("rst_n inside the core reset");
      end
    join

    // core reset presented during rst_n, accepted in the first cycle after it
    set_registers();
    fork
      reset_pulse(8);
      begin
        clk_steps(3);
        axi_write_run(REG_CMD, CMD_CORE_RESET, 1, response);
      end
    join
    if (response != OKAY)
      fail($sformatf("CORE_RESET after rst_n answered %0d", response));
    if (write_accept_cfg_edges > 4)
      fail($sformatf("CORE_RESET after rst_n accepted %0d cfg_clk edges after the release", write_accept_cfg_edges));
    if (write_response_edge - write_accept_edge < 8)
      fail($sformatf("CORE_RESET after rst_n answered %0d cycles after its command",
                     write_response_edge - write_accept_edge));
    expect_status(32'h0, "STATUS after rst_n and core reset");
    expect_reset_registers("registers after rst_n and core reset");
    arm_after_reset("rst_n then core reset");

    // rst_n in each cycle of a command crossing to clk
    for (int offset = 0; offset < 4; offset++) begin
      accepts = write_accepts;
      fork
        begin
          axi_write(REG_CMD, CMD_ARM | CMD_FOLD | CMD_NEW_ACC, response);
          if (response != ABORTED && response != OKAY)
            fail($sformatf("command cut by rst_n answered %0d", response));
        end
        begin
          wait (write_accepts != accepts);
          clk_steps(offset);
          rst_n_with_read($sformatf("rst_n %0d cycles into a command crossing", offset));
        end
      join
      clk_steps(10);
      expect_status(32'h0, $sformatf("STATUS 10 cycles after rst_n %0d cycles into a command crossing", offset));
    end

    // a full workload after the resets, BLOCKS 0 taken as one block
    load_case("workload");
    configure_case(1);
    clear_status();
    begin
      longint fold_edge;
      capture_and_fold(fold_edge);
      finish_fold(fold_edge, 0);
    end
    solve_case(READY_HIGH, 0);
  endtask

  initial begin : main
    cap_valid = 1'b0;
    cap_obs = 32'h0;
    cap_pd = 32'h0;
    coef_ready = 1'b0;
    s_axi_awaddr = 8'h0;
    s_axi_awprot = 3'h0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 8'h0;
    s_axi_arprot = 3'h0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h0;
    rst_n = 1'b1;
    clk = 1'b0;
    cfg_clk = 1'b0;
    clk_edges = 0;
    last_clk_rise = 0.0;
    last_cfg_rise = 0.0;
    cfg_edges_since_release = 0;
    reset_count = 0;
    failures = 0;
    write_busy = 0;
    read_busy = 0;
    write_accepts = 0;
    write_accept_edge = 0;
    write_response_edge = 0;
    write_accept_cfg_edges = 0;
    read_accept_edge = 0;
    read_response_edge = 0;
    read_accept_cfg_edges = 0;
    stream_accepted = 0;
    stream_lost = 0;
    stream_stop = 0;
    coef_expect = 0;
    coef_check_data = 0;
    coef_ignore = 0;
    coef_count = 0;
    coef_last_edge = 0;
    coef_ready_mode = READY_HIGH;
    coef_seen = 0;
    coef_stretch_low = 0;
    coef_stretch_left = 0;
    coef_held = 0;
    coef_held_index = 5'h0;
    coef_held_data = 36'h0;
    coef_release = 0;
    fold_watched = 0;
    fold_ended = 0;
    fold_watch_resets = 0;
    fold_watch_count = 0;
    solve_watched = 0;
    solve_ended = 0;
    solve_watch_resets = 0;
    solve_watch_count = 0;
    fold_cycles_register = 0;
    solve_cycles_register = 0;
    loop_max_register = 0;
    mults_per_tile = 0;
    injector_stop = 0;
    injector_accesses = 0;
    injector_checked = 0;
    injector_unchecked = 0;
    injector_open_checks = 0;
    injector_spacing = 8;
    injector_phase_accesses = 0;
    injector_writes = 0;
    injector_responses = 0;
    injector_command_edge = 0;
    injector_draining = 0;
    cap_ready_fault = 1'b0;
    capture_pairs = 0;
    capture_closing = 0;
    stream_first_edge = 0;
    fold_tracked = 0;
    fold_track_edge = 0;
    fold_track_resets = 0;
    fold_samples = 0;

    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    quarter_ns = period_ns / 4.0;
    cfg_sample_gap_ns = 1.5 * period_ns;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    fault_name = "";
    void'($value$plusargs("inject_fault=%s", fault_name));
    void'($value$plusargs("bank_spacing=%d", injector_spacing));

    case (test_name)
      "blocks": watchdog_cycles = 160000;
      "capture_mid_fold": watchdog_cycles = 300000;
      "stalls", "resets", "singular": watchdog_cycles = 90000;
      "backpressure": watchdog_cycles = 260000;
      "axi", "newton_ties": watchdog_cycles = 40000;
      default: watchdog_cycles = 60000;
    endcase

    fork
      clock_generator();
      watchdog();
      port_monitor();
      coefficient_monitor();
      capture_monitor();
      read_ahead_monitor();
      region0_reader();
    join_none
    if (fault_name == "cap_ready")
      fork
        cap_ready_dropout();
      join_none

    #1;
    reset_pulse(16);

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "blocks": test_blocks();
      "terms": run_case("terms", READY_HIGH, 0);
      "axi": test_axi();
      "resets": test_resets();
      "singular": test_singular();
      "zero_pivot": run_case("zero_pivot", READY_HIGH, 0);
      "newton_ties": test_newton_ties();
      "capture_mid_fold": test_capture_mid_fold();
      "backpressure": test_backpressure();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    clk_steps(20);
    finish_run();
  end

endmodule
