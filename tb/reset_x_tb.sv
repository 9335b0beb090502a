`timescale 1ns/100fs

module reset_x_tb;

  // MINIMUM RESET LENGTHS
  localparam int CORE_RESET_CLK = 40;
  localparam int CORE_RESET_PCLK = 4;
  localparam int APB_RESET_CLK = 4;
  localparam int APB_RESET_PCLK = 4;

  localparam int RUN_EDGE = 3;          // R3, the first edge at which the logic acts on the pin
  localparam int CHECK_PCLK = 40;       // checked after the later reset ends

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int   clk_edges = 0;
  int   pclk_edges = 0;
  real  pclk_phase = 0.3;

  initial begin
    forever #0.5555 clk = ~clk;
  end

  initial begin
    void'($value$plusargs("pclk_phase=%f", pclk_phase));
    #(pclk_phase);
    forever #5 pclk = ~pclk;
  end

  always @(posedge clk) clk_edges++;
  always @(posedge pclk) pclk_edges++;

  // INPUTS
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [32:0]  scan_in;
  logic [7:0]   req_valid = '0;
  logic [7:0]   req_store;
  logic [39:0]  req_addr [8];
  logic [63:0]  req_data [8];
  logic [7:0]   req_mask [8];
  logic [7:0]   req_wait_en;
  logic [7:0]   req_wait_token [8];
  logic [7:0]   req_rel_en;
  logic [7:0]   req_rel_token [8];
  logic [1:0]   tok_valid = '0;
  logic [7:0]   tok_id [2];
  logic [7:0]   rsp_ready = '1;
  logic [575:0] fill_in;
  logic [3:0]   ch_req_ready = '1;
  logic [3:0]   ch_rsp_valid = '0;
  logic [9:0]   ch_rsp_tag [4];
  logic [63:0]  ch_rsp_data [4];
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;

  // Every field that a valid qualifies is 0, or X with +payload_x.
  initial begin
    logic [575:0] idle;
    idle = $test$plusargs("payload_x") ? 'x : '0;
    scan_in = idle[32:0];
    req_store = idle[7:0];
    req_wait_en = idle[7:0];
    req_rel_en = idle[7:0];
    fill_in = idle;
    apb_pwrite = idle[0];
    apb_paddr = idle[11:0];
    apb_pwdata = idle[31:0];
    for (int port = 0; port < 8; port++) begin
      req_addr[port] = idle[39:0];
      req_data[port] = idle[63:0];
      req_mask[port] = idle[7:0];
      req_wait_token[port] = idle[7:0];
      req_rel_token[port] = idle[7:0];
    end
    for (int port = 0; port < 2; port++) begin
      tok_id[port] = idle[7:0];
    end
    for (int channel = 0; channel < 4; channel++) begin
      ch_rsp_tag[channel] = idle[9:0];
      ch_rsp_data[channel] = idle[63:0];
    end
  end

  // CONTROL OUTPUTS
  wire [7:0]  req_ready;
  wire [1:0]  tok_ready;
  wire [7:0]  rsp_valid;
  wire [3:0]  ch_req_valid;
  wire [3:0]  ch_rsp_ready;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [32:0] scan_out;

  mou dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_store(req_store[0]),
    .req0_addr(req_addr[0]),
    .req0_data(req_data[0]),
    .req0_mask(req_mask[0]),
    .req0_wait_en(req_wait_en[0]),
    .req0_wait_token(req_wait_token[0]),
    .req0_rel_en(req_rel_en[0]),
    .req0_rel_token(req_rel_token[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_store(req_store[1]),
    .req1_addr(req_addr[1]),
    .req1_data(req_data[1]),
    .req1_mask(req_mask[1]),
    .req1_wait_en(req_wait_en[1]),
    .req1_wait_token(req_wait_token[1]),
    .req1_rel_en(req_rel_en[1]),
    .req1_rel_token(req_rel_token[1]),
    .req2_valid(req_valid[2]),
    .req2_ready(req_ready[2]),
    .req2_store(req_store[2]),
    .req2_addr(req_addr[2]),
    .req2_data(req_data[2]),
    .req2_mask(req_mask[2]),
    .req2_wait_en(req_wait_en[2]),
    .req2_wait_token(req_wait_token[2]),
    .req2_rel_en(req_rel_en[2]),
    .req2_rel_token(req_rel_token[2]),
    .req3_valid(req_valid[3]),
    .req3_ready(req_ready[3]),
    .req3_store(req_store[3]),
    .req3_addr(req_addr[3]),
    .req3_data(req_data[3]),
    .req3_mask(req_mask[3]),
    .req3_wait_en(req_wait_en[3]),
    .req3_wait_token(req_wait_token[3]),
    .req3_rel_en(req_rel_en[3]),
    .req3_rel_token(req_rel_token[3]),
    .req4_valid(req_valid[4]),
    .req4_ready(req_ready[4]),
    .req4_store(req_store[4]),
    .req4_addr(req_addr[4]),
    .req4_data(req_data[4]),
    .req4_mask(req_mask[4]),
    .req4_wait_en(req_wait_en[4]),
    .req4_wait_token(req_wait_token[4]),
    .req4_rel_en(req_rel_en[4]),
    .req4_rel_token(req_rel_token[4]),
    .req5_valid(req_valid[5]),
    .req5_ready(req_ready[5]),
    .req5_store(req_store[5]),
    .req5_addr(req_addr[5]),
    .req5_data(req_data[5]),
    .req5_mask(req_mask[5]),
    .req5_wait_en(req_wait_en[5]),
    .req5_wait_token(req_wait_token[5]),
    .req5_rel_en(req_rel_en[5]),
    .req5_rel_token(req_rel_token[5]),
    .req6_valid(req_valid[6]),
    .req6_ready(req_ready[6]),
    .req6_store(req_store[6]),
    .req6_addr(req_addr[6]),
    .req6_data(req_data[6]),
    .req6_mask(req_mask[6]),
    .req6_wait_en(req_wait_en[6]),
    .req6_wait_token(req_wait_token[6]),
    .req6_rel_en(req_rel_en[6]),
    .req6_rel_token(req_rel_token[6]),
    .req7_valid(req_valid[7]),
    .req7_ready(req_ready[7]),
    .req7_store(req_store[7]),
    .req7_addr(req_addr[7]),
    .req7_data(req_data[7]),
    .req7_mask(req_mask[7]),
    .req7_wait_en(req_wait_en[7]),
    .req7_wait_token(req_wait_token[7]),
    .req7_rel_en(req_rel_en[7]),
    .req7_rel_token(req_rel_token[7]),
    .tok0_valid(tok_valid[0]),
    .tok0_ready(tok_ready[0]),
    .tok0_id(tok_id[0]),
    .tok1_valid(tok_valid[1]),
    .tok1_ready(tok_ready[1]),
    .tok1_id(tok_id[1]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_ready(rsp_ready[0]),
    .rsp0_data(),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_ready(rsp_ready[1]),
    .rsp1_data(),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_ready(rsp_ready[2]),
    .rsp2_data(),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_ready(rsp_ready[3]),
    .rsp3_data(),
    .rsp4_valid(rsp_valid[4]),
    .rsp4_ready(rsp_ready[4]),
    .rsp4_data(),
    .rsp5_valid(rsp_valid[5]),
    .rsp5_ready(rsp_ready[5]),
    .rsp5_data(),
    .rsp6_valid(rsp_valid[6]),
    .rsp6_ready(rsp_ready[6]),
    .rsp6_data(),
    .rsp7_valid(rsp_valid[7]),
    .rsp7_ready(rsp_ready[7]),
    .rsp7_data(),
    .fill_in(fill_in),
    .fill_out(),
    .ch0_req_valid(ch_req_valid[0]),
    .ch0_req_ready(ch_req_ready[0]),
    .ch0_req_store(),
    .ch0_req_tag(),
    .ch0_req_addr(),
    .ch0_req_data(),
    .ch0_req_mask(),
    .ch0_rsp_valid(ch_rsp_valid[0]),
    .ch0_rsp_ready(ch_rsp_ready[0]),
    .ch0_rsp_tag(ch_rsp_tag[0]),
    .ch0_rsp_data(ch_rsp_data[0]),
    .ch1_req_valid(ch_req_valid[1]),
    .ch1_req_ready(ch_req_ready[1]),
    .ch1_req_store(),
    .ch1_req_tag(),
    .ch1_req_addr(),
    .ch1_req_data(),
    .ch1_req_mask(),
    .ch1_rsp_valid(ch_rsp_valid[1]),
    .ch1_rsp_ready(ch_rsp_ready[1]),
    .ch1_rsp_tag(ch_rsp_tag[1]),
    .ch1_rsp_data(ch_rsp_data[1]),
    .ch2_req_valid(ch_req_valid[2]),
    .ch2_req_ready(ch_req_ready[2]),
    .ch2_req_store(),
    .ch2_req_tag(),
    .ch2_req_addr(),
    .ch2_req_data(),
    .ch2_req_mask(),
    .ch2_rsp_valid(ch_rsp_valid[2]),
    .ch2_rsp_ready(ch_rsp_ready[2]),
    .ch2_rsp_tag(ch_rsp_tag[2]),
    .ch2_rsp_data(ch_rsp_data[2]),
    .ch3_req_valid(ch_req_valid[3]),
    .ch3_req_ready(ch_req_ready[3]),
    .ch3_req_store(),
    .ch3_req_tag(),
    .ch3_req_addr(),
    .ch3_req_data(),
    .ch3_req_mask(),
    .ch3_rsp_valid(ch_rsp_valid[3]),
    .ch3_rsp_ready(ch_rsp_ready[3]),
    .ch3_rsp_tag(ch_rsp_tag[3]),
    .ch3_rsp_data(ch_rsp_data[3]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // CHECKS
  int    errors = 0;
  string reported [$];

  // Each kind of error is printed once and counted every time.
  task automatic error(input string key, input string text);
    errors++;
    foreach (reported[index]) begin
      if (reported[index] == key) return;
    end
    reported.push_back(key);
    $display("ERROR: %t %s", $realtime, text);
  endtask

  // A value that must be low is checked with low set, any other only for X and Z.
  task automatic check(input string name, input logic value, input bit low, input string when);
    if (low && value !== 1'b0) begin
      error({name, " low"}, $sformatf("%s is %b, not low, while its domain is in reset", name, value));
    end
    else if ($isunknown(value)) begin
      error({name, " known"}, $sformatf("%s is %b %s", name, value, when));
    end
  endtask

  task automatic check_core(input bit low, input string when);
    for (int port = 0; port < 8; port++) begin
      check($sformatf("req%0d_ready", port), req_ready[port], low, when);
      check($sformatf("rsp%0d_valid", port), rsp_valid[port], low, when);
    end
    for (int port = 0; port < 2; port++) begin
      check($sformatf("tok%0d_ready", port), tok_ready[port], low, when);
    end
    for (int channel = 0; channel < 4; channel++) begin
      check($sformatf("ch%0d_req_valid", channel), ch_req_valid[channel], low, when);
      check($sformatf("ch%0d_rsp_ready", channel), ch_rsp_ready[channel], low, when);
    end
  endtask

  task automatic check_apb(input bit low, input string when);
    check("apb_pready", apb_pready, low, when);
    check("apb_pslverr", apb_pslverr, 1'b0, when);
  endtask

  task automatic check_scan(input string when);
    for (int bit_index = 0; bit_index < 33; bit_index++) begin
      check($sformatf("scan_out[%0d]", bit_index), scan_out[bit_index], 1'b0, when);
    end
  endtask

  int         core_release_edge = 0;
  int         apb_release_edge = 0;
  bit         both_released = 1'b0;
  wire [64:0] controls = {req_ready, tok_ready, rsp_valid, ch_req_valid, ch_rsp_ready, apb_pready, apb_pslverr, scan_out};

  // Every control output is known from the edge at which both resets have
  // acted, and is checked at each falling edge of either clock and on every
  // change. The reset windows are computed here rather than in continuous
  // assignments, which could lag the edge counters within a time step.
  task automatic check_all();
    string when;
    bit    core_in_reset;
    bit    apb_in_reset;
    when = both_released ? "after both resets ended" : "before both resets ended";
    core_in_reset = !rst_n || clk_edges < core_release_edge + RUN_EDGE;
    apb_in_reset = !presetn || pclk_edges < apb_release_edge + RUN_EDGE;
    if (clk_edges >= RUN_EDGE && pclk_edges >= RUN_EDGE) begin
      check_core(core_in_reset, when);
      check_apb(apb_in_reset, when);
      check_scan(when);
    end
  endtask

  always @(negedge clk) check_all();
  always @(negedge pclk) check_all();
  always @(controls) check_all();

  // RESET SEQUENCE
  // Both pins are low from time zero, with every register at X. Each is held
  // for the minimum length in both clocks, and +core_extra or +apb_extra
  // lengthens one in cycles of its own clock.
  initial begin
    int extra;
    extra = 0;
    void'($value$plusargs("core_extra=%d", extra));
    do @(negedge clk); while (clk_edges < CORE_RESET_CLK + extra || pclk_edges < CORE_RESET_PCLK);
    rst_n = 1'b1;
    core_release_edge = clk_edges;
    $display("rst_n released at %t after %0d clk and %0d pclk edges", $realtime, clk_edges, pclk_edges);
  end

  initial begin
    int extra;
    extra = 0;
    void'($value$plusargs("apb_extra=%d", extra));
    do @(negedge pclk); while (pclk_edges < APB_RESET_PCLK + extra || clk_edges < APB_RESET_CLK);
    presetn = 1'b1;
    apb_release_edge = pclk_edges;
    $display("presetn released at %t after %0d pclk and %0d clk edges", $realtime, pclk_edges, clk_edges);
  end

  // RUN
  initial begin
    int start;
    $timeformat(-9, 3, " ns", 0);
    wait (rst_n && presetn);
    both_released = 1'b1;
    start = pclk_edges;
    check_all();
    while (pclk_edges < start + CHECK_PCLK) @(negedge pclk);

    // The unit must have left reset, or the checks above saw only reset values.
    for (int port = 0; port < 8; port++) begin
      if (req_ready[port] !== 1'b1) begin
        error($sformatf("req%0d_ready high", port), $sformatf("req%0d_ready is %b %0d pclk cycles after both resets ended", port, req_ready[port], CHECK_PCLK));
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (tok_ready[port] !== 1'b1) begin
        error($sformatf("tok%0d_ready high", port), $sformatf("tok%0d_ready is %b %0d pclk cycles after both resets ended", port, tok_ready[port], CHECK_PCLK));
      end
    end

    if (errors == 0) begin
      $display("RESET X PASS %0d clk and %0d pclk edges checked", clk_edges, pclk_edges);
    end
    else begin
      $display("RESET X FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
