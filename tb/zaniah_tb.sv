// ===========================================================================
// zaniah_tb.sv
// Self-checking top-level testbench of Zaniah-SIC
// ===========================================================================
`timescale 1ns/1ps

module zaniah_tb;

  // =========================================================================
  // Constants
  // =========================================================================
  localparam int RECORDS        = 65536;
  localparam int BUNDLE_BEATS   = 192;
  localparam int CANCEL_LIMIT   = 30;
  localparam int DECISION_LIMIT = 10;
  localparam int RESET_CYCLES   = 8;
  localparam int LITE_TIMEOUT   = 64;
  localparam int QUIET_CYCLES   = 64;
  localparam int STALL_CYCLES   = 2500;
  localparam int MAX_ERRORS     = 8;

  localparam logic [3:0] REC_END    = 4'h0;
  localparam logic [3:0] REC_WRITE  = 4'h1;
  localparam logic [3:0] REC_BEAT   = 4'h2;
  localparam logic [3:0] REC_EXPECT = 4'h3;
  localparam logic [3:0] REC_DRAIN  = 4'h4;
  localparam logic [3:0] REC_READ   = 4'h5;
  localparam logic [3:0] REC_EMPTY  = 4'hF;

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CONTROL      = 8'h04;
  localparam logic [7:0] REG_STATUS       = 8'h08;
  localparam logic [7:0] REG_IRQ_STATUS   = 8'h0C;
  localparam logic [7:0] REG_IRQ_ENABLE   = 8'h10;
  localparam logic [7:0] REG_THRESHOLD    = 8'h14;
  localparam logic [7:0] REG_PORT_MASK    = 8'h18;
  localparam logic [7:0] REG_MAX_CANCEL   = 8'h1C;
  localparam logic [7:0] REG_COEF_0_1     = 8'h20;
  localparam logic [7:0] REG_COEF_2_3     = 8'h24;
  localparam logic [7:0] REG_COEF_4       = 8'h28;
  localparam logic [7:0] REG_CINIT_G1_L1  = 8'h40;
  localparam logic [7:0] REG_CANCEL_LAT   = 8'h44;
  localparam logic [7:0] REG_DECISION_LAT = 8'h48;
  localparam logic [7:0] REG_REPORT_COUNT = 8'h4C;
  localparam logic [7:0] REG_DROP_COUNT   = 8'h50;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int READY_ALWAYS    = 0;
  localparam int READY_RANDOM    = 1;
  localparam int READY_STALL     = 2;
  localparam int READY_HOLD_LAST = 3;
  localparam int READY_MANUAL    = 4;

  // =========================================================================
  // Ports of the design
  // =========================================================================
  logic         clk            = 1'b0;
  logic         lite_clk       = 1'b0;
  logic         rst_n          = 1'b1;
  logic         lite_rst_n     = 1'b1;

  logic [127:0] s_axis_tdata   = '0;
  logic         s_axis_tvalid  = 1'b0;
  wire          s_axis_tready;
  logic         s_axis_tlast   = 1'b0;
  logic [1:0]   s_axis_tuser   = 2'b00;

  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready  = 1'b0;
  wire          m_axis_tlast;
  wire          m_axis_tuser;

  logic [7:0]   s_axil_awaddr  = '0;
  logic [2:0]   s_axil_awprot  = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [7:0]   s_axil_araddr  = '0;
  logic [2:0]   s_axil_arprot  = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;

  wire          irq;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  wire  [15:0]  scan_out;

  zaniah dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Run state
  // =========================================================================
  string        test_name      = "cases";
  int           seed           = 1;
  real          period_ns      = 0.888889;
  longint       cycle          = 0;
  int           errors         = 0;
  bit           finished       = 1'b0;

  bit           core_armed     = 1'b0;
  bit           lite_armed     = 1'b0;
  int           cancel_max     = 0;
  int           decision_max   = 0;
  int           bundle_cycles  = 0;

  logic [31:0]  random_stream  = 32'h1;
  logic [31:0]  random_output  = 32'h2;
  logic [31:0]  random_lite    = 32'h3;
  logic [31:0]  random_config  = 32'h4;

  bit           stream_gaps    = 1'b0;
  bit           lite_stalls    = 1'b0;
  int           ready_policy   = READY_ALWAYS;
  bit           last_held      = 1'b0;
  int           stall_left     = 0;
  int           stall_beat     = -1;
  bit           irq_must_be_low = 1'b0;
  bit           lite_busy      = 1'b0;

  // =========================================================================
  // Failure and end of run
  // =========================================================================
  function automatic void fail(input string reason);
    errors = errors + 1;
    $display("BENCH FAIL: %s (cycle %0d, test %s)", reason, cycle, test_name);
    if (errors >= MAX_ERRORS)
      end_run();
  endfunction

  function automatic void end_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE cancel_latency_cycles %0d", cancel_max);
    $display("FIGURE decision_latency_cycles %0d", decision_max);
    if (bundle_cycles > 0)
      $display("FIGURE bundle_cycles %0d", bundle_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // =========================================================================
  // Clocks and edge sampling
  // =========================================================================
  // Every input changes on a falling edge of clk. The values that a rising
  // edge acts on are copied here, in the clock process and before the edge,
  // so that monitors never race the design's own updates.
  bit           e_lite_edge;
  logic         e_rst_n, e_lite_rst_n;
  logic         e_s_valid, e_s_ready, e_s_last, e_s_fire;
  logic [1:0]   e_s_user;
  logic [127:0] e_s_data;
  logic         e_m_valid, e_m_ready, e_m_last, e_m_user, e_m_fire;
  logic [127:0] e_m_data;
  logic         l_awready, l_wready, l_arready, l_bvalid, l_rvalid, l_irq;
  logic         l_aw_fire, l_w_fire, l_b_fire, l_ar_fire, l_r_fire;
  logic [1:0]   l_bresp, l_rresp;
  logic [31:0]  l_rdata;

  function automatic void sample_edge();
    e_lite_edge = (lite_clk == 1'b0);
    e_rst_n     = rst_n;
    e_s_valid   = s_axis_tvalid;
    e_s_ready   = s_axis_tready;
    e_s_last    = s_axis_tlast;
    e_s_user    = s_axis_tuser;
    e_s_data    = s_axis_tdata;
    e_s_fire    = s_axis_tvalid && (s_axis_tready === 1'b1);
    e_m_valid   = m_axis_tvalid;
    e_m_ready   = m_axis_tready;
    e_m_last    = m_axis_tlast;
    e_m_user    = m_axis_tuser;
    e_m_data    = m_axis_tdata;
    e_m_fire    = (m_axis_tvalid === 1'b1) && m_axis_tready;
    if (e_lite_edge) begin
      e_lite_rst_n = lite_rst_n;
      l_awready    = s_axil_awready;
      l_wready     = s_axil_wready;
      l_arready    = s_axil_arready;
      l_bvalid     = s_axil_bvalid;
      l_rvalid     = s_axil_rvalid;
      l_irq        = irq;
      l_bresp      = s_axil_bresp;
      l_rresp      = s_axil_rresp;
      l_rdata      = s_axil_rdata;
      l_aw_fire    = s_axil_awvalid && (s_axil_awready === 1'b1);
      l_w_fire     = s_axil_wvalid && (s_axil_wready === 1'b1);
      l_ar_fire    = s_axil_arvalid && (s_axil_arready === 1'b1);
      l_b_fire     = (s_axil_bvalid === 1'b1) && s_axil_bready;
      l_r_fire     = (s_axil_rvalid === 1'b1) && s_axil_rready;
    end
  endfunction

  // lite_clk toggles on every rising edge of clk, so both rise together.
  initial begin : clocks
    real half_ns;
    real edge_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + half_ns;
      #(edge_ns - $realtime);
      sample_edge();
      cycle    = cycle + 1;
      clk      = 1'b1;
      lite_clk = ~lite_clk;
      edge_ns  = edge_ns + half_ns;
      #(edge_ns - $realtime);
      clk      = 1'b0;
    end
  end

  // =========================================================================
  // Case records
  // =========================================================================
  logic [135:0] records [0:RECORDS-1];
  string        case_name      = "";
  int           case_end       = 0;
  int           case_filled    = RECORDS;
  bit           case_active    = 1'b0;
  bit           case_abort     = 1'b0;
  longint       case_deadline  = 0;
  int           expect_index   = 0;
  int           expect_final   = -1;
  int           expects_seen   = 0;
  int           case_reports   = 0;

  function automatic logic [3:0] record_type(input int index);
    return records[index][135:132];
  endfunction

  function automatic int next_expect(input int from);
    for (int i = from; i < case_end; i++)
      if (record_type(i) == REC_EXPECT)
        return i;
    return case_end;
  endfunction

  task automatic load_case(input string name);
    string path;
    int    bundles;
    int    beats;
    int    accesses;
    for (int i = 0; i < case_filled; i++)
      records[i] = {REC_EMPTY, 132'h0};
    path = {"tests/cases/", name, ".hex"};
    $readmemh(path, records);
    case_name   = name;
    case_end    = -1;
    case_filled = RECORDS;
    bundles     = 0;
    beats       = 0;
    accesses    = 0;
    for (int i = 0; i < RECORDS; i++) begin
      if ($isunknown(records[i][135:132])) begin
        fail($sformatf("%s: record %0d has an unknown type", path, i));
        break;
      end
      case (record_type(i))
        REC_END: begin
          case_end = i;
          break;
        end
        REC_EMPTY: begin
          fail($sformatf("%s: no END record in %0d records", path, i));
          break;
        end
        REC_BEAT: begin
          beats = beats + 1;
          if (records[i][130])
            bundles = bundles + 1;
        end
        REC_WRITE, REC_READ:
          accesses = accesses + 1;
        REC_EXPECT, REC_DRAIN: ;
        default: begin
          fail($sformatf("%s: record %0d has type %0h", path, i, record_type(i)));
          break;
        end
      endcase
    end
    if (case_end < 0) begin
      case_end = 0;
      end_run();
    end
    case_filled = case_end + 1;
    expect_final = -1;
    for (int i = 0; i < case_end; i++)
      if (record_type(i) == REC_EXPECT)
        expect_final = i;
    case_deadline = cycle + 64'd20000 + 64'd4000 * bundles + 64'd8 * beats + 64'd200 * accesses;
    $display("case %s: %0d records, %0d bundles", name, case_end, bundles);
  endtask

  task automatic begin_case();
    expect_index = next_expect(0);
    expects_seen = 0;
    case_reports = 0;
    case_abort   = 1'b0;
    last_held    = 1'b0;
    case_active  = 1'b1;
  endtask

  // =========================================================================
  // Output stream checker
  // =========================================================================
  int           report_count   = 0;
  int           beat_in_report = 0;
  longint       report_ends [$];
  longint       last_report_end = -1000000;
  logic         held_valid     = 1'b0;
  logic         held_ready     = 1'b0;
  logic         held_last, held_user;
  logic [127:0] held_data;
  logic         held_rst_n     = 1'b1;

  always @(posedge clk) begin : output_checker
    logic [135:0] expected;
    // Outputs before the first reset come from a random start state
    if (e_m_fire && core_armed) begin
      if (!case_active || expect_index >= case_end) begin
        fail($sformatf("unexpected output beat %h (tuser %b, tlast %b)", e_m_data, e_m_user, e_m_last));
      end else begin
        expected = records[expect_index];
        if (e_m_data !== expected[127:0] || e_m_user !== expected[130] || e_m_last !== expected[129])
          fail($sformatf("%s record %0d, report beat %0d: got %h user %b last %b, expected %h user %b last %b",
                         case_name, expect_index, beat_in_report, e_m_data, e_m_user, e_m_last,
                         expected[127:0], expected[130], expected[129]));
        expects_seen = expects_seen + 1;
        expect_index = next_expect(expect_index + 1);
      end
      beat_in_report = beat_in_report + 1;
      if (e_m_last === 1'b1) begin
        report_count    = report_count + 1;
        case_reports    = case_reports + 1;
        beat_in_report  = 0;
        stall_beat      = -1;
        last_report_end = cycle;
        report_ends.push_back(cycle);
      end
    end

    // Outputs held while stalled
    if (core_armed && held_rst_n && e_rst_n && held_valid === 1'b1 && !held_ready) begin
      if (e_m_valid !== 1'b1)
        fail("m_axis_tvalid fell before its beat was accepted");
      else if (e_m_data !== held_data || e_m_last !== held_last || e_m_user !== held_user)
        fail("m_axis_tdata, tlast or tuser changed while the beat was stalled");
    end
    held_valid = e_m_valid;
    held_ready = e_m_ready;
    held_data  = e_m_data;
    held_last  = e_m_last;
    held_user  = e_m_user;

    if (!e_rst_n) begin
      report_count   = 0;
      beat_in_report = 0;
      stall_beat     = -1;
    end
    held_rst_n = e_rst_n;
  end

  // =========================================================================
  // Output ready policy
  // =========================================================================
  always @(negedge clk) begin : output_ready
    logic [31:0] draw;
    case (ready_policy)
      READY_ALWAYS:
        m_axis_tready = 1'b1;
      READY_RANDOM: begin
        random_output = xorshift(random_output);
        draw = random_output;
        if (stall_left > 0) begin
          stall_left    = stall_left - 1;
          m_axis_tready = 1'b0;
        end else if (draw[15:6] == 10'd0) begin
          stall_left    = 50 + int'(draw[24:16]);
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = (draw[31:28] < 4'd10);
        end
      end
      READY_STALL: begin
        if (stall_left > 0) begin
          stall_left    = stall_left - 1;
          m_axis_tready = 1'b0;
        end else if (m_axis_tvalid === 1'b1 && (beat_in_report == 0 || beat_in_report == 10)
                     && stall_beat != beat_in_report) begin
          stall_beat    = beat_in_report;
          stall_left    = STALL_CYCLES - 1;
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = 1'b1;
        end
      end
      READY_HOLD_LAST: begin
        if (case_active && m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && expect_index == expect_final) begin
          m_axis_tready = 1'b0;
          last_held     = 1'b1;
        end else begin
          m_axis_tready = 1'b1;
        end
      end
      default: ;
    endcase
  end

  // =========================================================================
  // Input stream monitor
  // =========================================================================
  // The ingress model follows the framing table. After the tlast of a
  // complete bundle no beat may be accepted for 192 cycles, because the load
  // pass copies one element per cycle and tready stays low until it ends.
  int           drop_count      = 0;
  bit           ingress_open    = 1'b0;
  bit           ingress_wait_occasion = 1'b1;
  int           ingress_beat    = 0;
  longint       bundle_done     = -1000000;
  int           bundles_done    = 0;

  function automatic void ingress_start(input logic last);
    ingress_open = 1'b1;
    ingress_beat = 1;
    if (last) begin
      drop_count   = drop_count + 1;
      ingress_open = 1'b0;
    end
  endfunction

  always @(posedge clk) begin : input_monitor
    if (e_s_fire) begin
      if (cycle - bundle_done < BUNDLE_BEATS)
        fail($sformatf("beat accepted %0d cycles after the tlast of a complete bundle, during its load pass",
                       cycle - bundle_done));
      if (ingress_wait_occasion) begin
        if (e_s_user == 2'b11) begin
          ingress_wait_occasion = 1'b0;
          ingress_start(e_s_last);
        end
      end else if (e_s_user[0]) begin
        if (ingress_open)
          drop_count = drop_count + 1;
        ingress_start(e_s_last);
      end else if (ingress_open) begin
        if (ingress_beat == BUNDLE_BEATS - 1) begin
          ingress_open = 1'b0;
          if (e_s_last) begin
            bundle_done  = cycle;
            bundles_done = bundles_done + 1;
          end else begin
            drop_count = drop_count + 1;
          end
        end else if (e_s_last) begin
          ingress_open = 1'b0;
          drop_count   = drop_count + 1;
        end else begin
          ingress_beat = ingress_beat + 1;
        end
      end
    end
    if (!e_rst_n) begin
      drop_count            = 0;
      ingress_open          = 1'b0;
      ingress_wait_occasion = 1'b1;
      bundle_done           = -1000000;
    end
  end

  // =========================================================================
  // Reset, X and watchdog monitors
  // =========================================================================
  logic         previous_rst_n      = 1'b1;
  logic         previous_lite_rst_n = 1'b1;

  always @(posedge clk) begin : core_monitor
    if (core_armed) begin
      if ($isunknown({e_s_ready, e_m_valid, e_m_last, e_m_user}))
        fail($sformatf("control output unknown: s_axis_tready %b m_axis_tvalid %b tlast %b tuser %b",
                       e_s_ready, e_m_valid, e_m_last, e_m_user));
      if (!previous_rst_n && (e_s_ready !== 1'b0 || e_m_valid !== 1'b0))
        fail("s_axis_tready or m_axis_tvalid high while rst_n is low");
    end
    previous_rst_n = e_rst_n;
    if (case_active && cycle > case_deadline) begin
      fail($sformatf("watchdog: case %s stopped with %0d outputs received", case_name, expects_seen));
      end_run();
    end
  end

  always @(posedge clk) begin : lite_monitor
    if (e_lite_edge) begin
      if (lite_armed) begin
        if ($isunknown({l_awready, l_wready, l_bvalid, l_arready, l_rvalid, l_irq}))
          fail($sformatf("control output unknown: awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                         l_awready, l_wready, l_bvalid, l_arready, l_rvalid, l_irq));
        if (!previous_lite_rst_n && (l_bvalid !== 1'b0 || l_rvalid !== 1'b0))
          fail("AXI4-Lite response driven while lite_rst_n is low");
        if (irq_must_be_low && l_irq !== 1'b0)
          fail("irq raised without an event");
      end
      previous_lite_rst_n = e_lite_rst_n;
    end
  end

  // =========================================================================
  // Edge tasks
  // =========================================================================
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Falling edge of clk after a rising edge of lite_clk
  task automatic lite_sync();
    do @(negedge clk); while (lite_clk !== 1'b1);
  endtask

  // Falling edge of clk before a rising edge of lite_clk
  task automatic before_lite_edge();
    do @(negedge clk); while (lite_clk !== 1'b0);
  endtask

  // =========================================================================
  // AXI4-Lite master
  // =========================================================================
  function automatic bit lite_ready_draw();
    logic [31:0] draw;
    if (!lite_stalls)
      return 1'b1;
    random_lite = xorshift(random_lite);
    draw = random_lite;
    return draw[31:30] != 2'b00;
  endfunction

  function automatic bit reg_mapped(input logic [7:0] address);
    return address[7:2] <= REG_DROP_COUNT[7:2];
  endfunction

  function automatic logic [1:0] reg_response(input logic [7:0] address);
    return reg_mapped(address) ? RESP_OKAY : RESP_SLVERR;
  endfunction

  // One write and one read, either or both, offered together
  task automatic lite_access(input bit do_write, input logic [7:0] write_address,
                             input logic [31:0] write_data, input logic [3:0] write_strobe,
                             input bit do_read, input logic [7:0] read_address,
                             output logic [1:0] write_response, output logic [31:0] read_data,
                             output logic [1:0] read_response, output longint write_cycle,
                             output longint read_cycle);
    bit          aw_done, w_done, b_done, ar_done, r_done, b_seen, r_seen;
    logic [1:0]  b_held_resp, r_held_resp;
    logic [31:0] r_held_data;
    int          guard;
    while (lite_busy)
      @(negedge clk);
    lite_busy = 1'b1;
    lite_sync();
    aw_done = !do_write;
    w_done  = !do_write;
    b_done  = !do_write;
    ar_done = !do_read;
    r_done  = !do_read;
    b_seen  = 1'b0;
    r_seen  = 1'b0;
    write_response = 2'bxx;
    read_response  = 2'bxx;
    read_data      = 'x;
    write_cycle    = 0;
    read_cycle     = 0;
    s_axil_awaddr  = write_address;
    s_axil_awvalid = do_write;
    s_axil_wdata   = write_data;
    s_axil_wstrb   = write_strobe;
    s_axil_wvalid  = do_write;
    s_axil_bready  = do_write && lite_ready_draw();
    s_axil_araddr  = read_address;
    s_axil_arvalid = do_read;
    s_axil_rready  = do_read && lite_ready_draw();
    guard = 0;
    while (!(b_done && r_done)) begin
      lite_sync();
      guard = guard + 1;
      if (l_bvalid === 1'b1 && !(aw_done && w_done))
        fail("bvalid before the write address and data were accepted");
      if (l_rvalid === 1'b1 && !ar_done)
        fail("rvalid before the read address was accepted");

      // Write channel
      if (!b_done && aw_done && w_done) begin
        if (b_seen && l_bvalid !== 1'b1)
          fail("bvalid fell before bready");
        if (b_seen && l_bresp !== b_held_resp)
          fail("bresp changed while stalled");
        if (l_b_fire) begin
          b_done         = 1'b1;
          write_response = l_bresp;
          s_axil_bready  = 1'b0;
        end else begin
          b_seen        = (l_bvalid === 1'b1);
          b_held_resp   = l_bresp;
          s_axil_bready = lite_ready_draw();
        end
      end
      if (!aw_done && l_aw_fire) begin
        aw_done        = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (!w_done && l_w_fire) begin
        w_done        = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (do_write && write_cycle == 0 && aw_done && w_done)
        write_cycle = cycle;

      // Read channel
      if (!r_done && ar_done) begin
        if (r_seen && l_rvalid !== 1'b1)
          fail("rvalid fell before rready");
        if (r_seen && (l_rresp !== r_held_resp || l_rdata !== r_held_data))
          fail("rdata or rresp changed while stalled");
        if (l_r_fire) begin
          r_done        = 1'b1;
          read_response = l_rresp;
          read_data     = l_rdata;
          s_axil_rready = 1'b0;
        end else begin
          r_seen        = (l_rvalid === 1'b1);
          r_held_resp   = l_rresp;
          r_held_data   = l_rdata;
          s_axil_rready = lite_ready_draw();
        end
      end
      if (!ar_done && l_ar_fire) begin
        ar_done        = 1'b1;
        read_cycle     = cycle;
        s_axil_arvalid = 1'b0;
      end

      if (guard > LITE_TIMEOUT) begin
        fail($sformatf("AXI4-Lite access to 0x%02h/0x%02h not completed", write_address, read_address));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_rready  = 1'b0;
    lite_busy      = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    logic [1:0]  response, unused_response;
    logic [31:0] unused_data;
    longint      write_cycle, read_cycle;
    lite_access(1'b1, address, data, strobe, 1'b0, 8'h00, response, unused_data,
                unused_response, write_cycle, read_cycle);
    if (response !== reg_response(address))
      fail($sformatf("write to 0x%02h answered %b, expected %b", address, response, reg_response(address)));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response, unused_response;
    longint     write_cycle, read_cycle;
    lite_access(1'b0, 8'h00, 32'h0, 4'h0, 1'b1, address, unused_response, data,
                response, write_cycle, read_cycle);
    if (response !== reg_response(address))
      fail($sformatf("read of 0x%02h answered %b, expected %b", address, response, reg_response(address)));
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] expected,
                           input string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register 0x%02h reads %h, expected %h %s", address, data, expected, what));
  endtask

  // =========================================================================
  // Register map
  // =========================================================================
  function automatic logic [31:0] reg_default(input logic [7:0] address);
    case (address)
      8'h00:   return 32'h5A530100;
      8'h14:   return 32'h00100000;
      8'h1C:   return 32'h00000006;
      8'h20:   return 32'h00660066;
      8'h24:   return 32'h00660068;
      8'h28:   return 32'h00000066;
      default: return 32'h00000000;
    endcase
  endfunction

  function automatic logic [31:0] staged_bits(input logic [7:0] address);
    case (address)
      8'h14:                     return 32'hFFFFFFFF;
      8'h18:                     return 32'h000000FF;
      8'h1C:                     return 32'h00000007;
      8'h20, 8'h24:              return 32'h03FF03FF;
      8'h28:                     return 32'h000003FF;
      8'h2C, 8'h30:              return 32'h000001FF;
      8'h34, 8'h38, 8'h3C, 8'h40: return 32'h7FFFFFFF;
      default:                   return 32'h00000000;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic restore_registers();
    for (logic [7:0] address = REG_THRESHOLD; address <= REG_CINIT_G1_L1; address = address + 8'd4)
      reg_write(address, reg_default(address));
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'h3);
  endtask

  task automatic check_defaults(input logic [7:0] skip = 8'hFF);
    for (logic [7:0] address = REG_ID; address <= REG_CINIT_G1_L1; address = address + 8'd4)
      if (address != REG_STATUS && address != REG_IRQ_STATUS && address != skip)
        reg_check(address, reg_default(address), "after lite_rst_n");
  endtask

  // =========================================================================
  // Input stream driver
  // =========================================================================
  task automatic send_beat(input logic [1:0] user, input logic last, input logic [127:0] data);
    logic [31:0] draw;
    if (stream_gaps) begin
      random_stream = xorshift(random_stream);
      draw = random_stream;
      if (draw[31:29] == 3'b000)
        cycles(1 + int'(draw[3:0]));
    end
    s_axis_tdata  = data;
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    s_axis_tvalid = 1'b1;
    do @(negedge clk); while (!e_s_fire && !case_abort);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic wait_expects(input int index);
    while (expect_index <= index && expect_index < case_end && !case_abort)
      @(negedge clk);
  endtask

  // Walks the records from index until END, or until the first BEAT when
  // to_first_beat is set, and returns the index it stopped at.
  // With beats_only set, only the writes ahead of the first beat are made.
  bit           beats_started  = 1'b0;

  task automatic drive_case(input int start, input bit beats_only, input bit to_first_beat,
                            output int stopped);
    int index;
    index = start;
    beats_started = 1'b0;
    while (index < case_end && !case_abort) begin
      case (record_type(index))
        REC_WRITE:
          if (!beats_only || !beats_started)
            reg_write(records[index][39:32], records[index][31:0]);
        REC_BEAT: begin
          if (to_first_beat)
            break;
          beats_started = 1'b1;
          send_beat(records[index][131:130], records[index][129], records[index][127:0]);
        end
        REC_DRAIN:
          wait_expects(index);
        REC_READ:
          if (!beats_only) begin
            wait_expects(index);
            reg_check(records[index][39:32], records[index][31:0],
                      $sformatf("(%s record %0d)", case_name, index));
          end
        default: ;
      endcase
      index = index + 1;
    end
    stopped = index;
  endtask

  // All outputs in, a quiet spell, then the latency and count registers
  task automatic finish_case();
    logic [31:0] data;
    while (expect_index < case_end)
      @(negedge clk);
    cycles(QUIET_CYCLES);
    reg_read(REG_CANCEL_LAT, data);
    if (data > CANCEL_LIMIT)
      fail($sformatf("%s: CANCEL_LATENCY %0d over %0d", case_name, data, CANCEL_LIMIT));
    if (data > cancel_max)
      cancel_max = data;
    reg_read(REG_DECISION_LAT, data);
    if (data > DECISION_LIMIT)
      fail($sformatf("%s: DECISION_LATENCY %0d over %0d", case_name, data, DECISION_LIMIT));
    if (case_reports > 0 && data == 0)
      fail($sformatf("%s: DECISION_LATENCY reads 0 after %0d reports", case_name, case_reports));
    if (data > decision_max)
      decision_max = data;
    reg_check(REG_REPORT_COUNT, report_count, case_name);
    reg_check(REG_DROP_COUNT, drop_count, case_name);
    reg_read(REG_STATUS, data);
    if (data[0] !== 1'b0 || data[2] !== 1'b0)
      fail($sformatf("%s: STATUS %h with the core idle", case_name, data));
    case_active = 1'b0;
  endtask

  task automatic run_case(input string name, input bit beats_only = 1'b0);
    int stopped;
    load_case(name);
    begin_case();
    drive_case(0, beats_only, 1'b0, stopped);
    finish_case();
  endtask

  // =========================================================================
  // Resets
  // =========================================================================
  // Every pulse is exactly the minimum length: 8 clk cycles for rst_n and
  // 4 lite_clk cycles for lite_rst_n.
  task automatic core_reset();
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic lite_reset();
    before_lite_edge();
    lite_rst_n = 1'b0;
    cycles(RESET_CYCLES);
    lite_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    before_lite_edge();
    rst_n      = 1'b0;
    lite_rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
  endtask

  // Outputs may be unknown until the first reset has acted
  task automatic start_up();
    cycles(20);
    both_resets();
    core_armed = 1'b1;
    lite_armed = 1'b1;
    cycles(4);
  endtask

  task automatic fresh_case(input string name, input bit beats_only = 1'b0);
    both_resets();
    cycles(4);
    run_case(name, beats_only);
  endtask

  // =========================================================================
  // Direct stream tasks
  // =========================================================================
  function automatic logic [127:0] filler(input int index);
    logic [31:0] word;
    word = 32'h00010001 * (index + 1);
    return {word ^ 32'h5A5A0000, word, word ^ 32'h0000A5A5, ~word};
  endfunction

  task automatic offer_beats(input int count, input logic [1:0] first_user);
    for (int i = 0; i < count; i++)
      send_beat(i == 0 ? first_user : 2'b00, 1'b0, filler(i));
  endtask

  // Offers one beat at this falling edge and checks it is taken at the next
  // rising edge
  task automatic offer_now(input logic [1:0] user, input logic last);
    s_axis_tdata  = filler(7);
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    s_axis_tvalid = 1'b1;
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    if (!e_s_fire)
      fail("s_axis_tready low inside an open bundle");
  endtask

  task automatic expect_status(input logic [1:0] expected, input logic [1:0] enable, input string what);
    logic [31:0] data;
    reg_read(REG_IRQ_STATUS, data);
    if (data[1:0] !== expected)
      fail($sformatf("IRQ_STATUS %b, expected %b %s", data[1:0], expected, what));
    lite_sync();
    if (irq !== |(expected & enable))
      fail($sformatf("irq %b with IRQ_STATUS %b and IRQ_ENABLE %b %s", irq, expected, enable, what));
  endtask

  // =========================================================================
  // Flat-channel bundles
  // =========================================================================
  // Pilot bits c(0) to c(95) of one c_init (specification, section 3.3)
  function automatic logic [95:0] pilot_sequence(input logic [30:0] c_init);
    logic [30:0] x1;
    logic [30:0] x2;
    logic [95:0] bits;
    x1 = 31'd1;
    x2 = c_init;
    for (int n = 0; n < 1696; n++) begin
      if (n >= 1600)
        bits[n - 1600] = x1[0] ^ x2[0];
      x1 = {x1[3] ^ x1[0], x1[30:1]};
      x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
    end
    return bits;
  endfunction

  // An occasion's first bundle with one flat channel per port on all four
  // antennas, run from records built here. FIRST_CRB, CARRIER_PRBS and every
  // CINIT must be 0 and the coefficients at their defaults, so that each
  // estimate equals its channel and each cancellation is exact. The report
  // then holds the channels in detection order and a residual energy of 0
  // (specification, sections 4.3 to 4.7).
  task automatic flat_case(input string name, input int channel_i [8], input int channel_q [8],
                           input int order [$]);
    logic [95:0]  pilot;
    logic [127:0] word;
    logic [31:0]  estimate;
    int           index, symbol, k, i, kprime, a, b, w, y_i, y_q, stopped;

    for (int r = 0; r < case_filled; r++)
      records[r] = {REC_EMPTY, 132'h0};
    pilot = pilot_sequence(31'd0);
    index = 0;

    // Beats in stream order (specification, sections 3.1 to 3.3)
    for (int beat = 0; beat < BUNDLE_BEATS; beat++) begin
      symbol = beat / 96;
      k      = beat % 96;
      i      = k / 2;
      kprime = i % 2;
      a      = pilot[2 * i] ? -1 : 1;
      b      = pilot[2 * i + 1] ? -1 : 1;
      y_i    = 0;
      y_q    = 0;
      for (int p = 0; p < 8; p++) begin
        if (((p >> 1) & 1) == k % 2) begin
          w   = (((kprime & p) ^ (symbol & (p >> 2))) & 1) != 0 ? -1 : 1;
          y_i = y_i + w * (a * channel_i[p] - b * channel_q[p]);
          y_q = y_q + w * (b * channel_i[p] + a * channel_q[p]);
        end
      end
      if (y_i < -32768 || y_i > 32767 || y_q < -32768 || y_q > 32767)
        fail($sformatf("%s: beat %0d does not fit in 16 bits", name, beat));
      word = {4{y_q[15:0], y_i[15:0]}};
      records[index++] = {REC_BEAT, (beat == 0) ? 2'b11 : 2'b00, beat == BUNDLE_BEATS - 1, 1'b0, word};
    end

    // Header and residual energy (interface, sections 4.1 and 4.2)
    word = '0;
    word[7:0] = 8'(order.size());
    word[24]  = 1'b1;
    foreach (order[s]) begin
      word[8 + order[s]]    = 1'b1;
      word[32 + 4 * s +: 4] = 4'(order[s]);
    end
    records[index++] = {REC_EXPECT, 2'b01, 1'b0, 1'b0, word};
    records[index++] = {REC_EXPECT, 2'b00, order.size() == 0, 1'b0, 128'h0};

    // Estimates in detection order
    foreach (order[s]) begin
      estimate = {channel_q[order[s]][15:0], channel_i[order[s]][15:0]};
      for (int n = 0; n < 24; n++)
        records[index++] = {REC_EXPECT, 2'b00, s == order.size() - 1 && n == 23, 1'b0, {4{estimate}}};
    end
    records[index] = {REC_END, 132'h0};

    case_name     = name;
    case_end      = index;
    case_filled   = index + 1;
    expect_final  = index - 1;
    case_deadline = cycle + 64'd20000 + 64'd4000 + 64'd8 * BUNDLE_BEATS;
    $display("case %s: %0d records, 1 bundles, built by the bench", name, index);
    begin_case();
    drive_case(0, 1'b0, 1'b0, stopped);
    finish_case();
  endtask

  // Strongest eligible port first, the lower port on equal energy
  // (specification, section 4.5). 1007 reaches an energy of 34,560,000 and
  // 1000 and 1001 tie at 34,329,984, so 1007 leads by less than 2^25 and the
  // tied energies have bit 7 set. The expected order is 1007, 1000, 1001.
  task automatic port_order_case();
    int channel_i [8] = '{9568, 0, 0, 0, 0, 0, 0, 9600};
    int channel_q [8] = '{0, 9568, 0, 0, 0, 0, 0, 0};
    both_resets();
    cycles(4);
    flat_case("port_order", channel_i, channel_q, '{7, 0, 1});
  endtask

  // =========================================================================
  // Test: sustained workload
  // =========================================================================
  task automatic test_workload();
    int first;
    start_up();
    first = report_ends.size();
    run_case("workload");
    if (report_ends.size() - first < 4) begin
      fail("workload gave fewer than four reports, no steady state to measure");
    end else begin
      for (int i = first + 2; i < report_ends.size(); i++)
        if (report_ends[i] - report_ends[i - 1] > bundle_cycles)
          bundle_cycles = int'(report_ends[i] - report_ends[i - 1]);
    end
  endtask

  // =========================================================================
  // Test: directed cases
  // =========================================================================
  task automatic test_cases();
    string names [21] = '{"single_port", "six_ports", "eight_ports", "cover_wf", "cover_wt",
                          "masked", "threshold_zero", "threshold_max", "max_cancel_0",
                          "max_cancel_7", "saturation", "band_edges", "occasions_rel15_rel16",
                          "carrier_last_bundle", "framing", "after_reset", "defaults_core",
                          "report_stall", "config_phases", "carrier_odd", "staged_unapplied"};
    start_up();
    foreach (names[i])
      fresh_case(names[i]);
    threshold_edges();
    port_order_case();
  endtask

  // Reruns two cases with THRESHOLD at the edge of one of their decisions,
  // so that each must still give its own reports. The energies come from
  // the reference model: band_edges stops at port 1001 with E = 40, and
  // eight_ports detects port 1007 with E = 2,914,587.
  task automatic threshold_edges();
    string       names [2]      = '{"band_edges", "eight_ports"};
    logic [31:0] thresholds [2] = '{32'd40, 32'd2914586};
    foreach (names[i]) begin
      both_resets();
      cycles(4);
      // Specification, section 4.5: a port is detected only when E_p > THRESHOLD
      reg_write(REG_THRESHOLD, thresholds[i]);
      run_case(names[i]);
    end
  endtask

  // =========================================================================
  // Test: random backpressure
  // =========================================================================
  task automatic test_backpressure();
    string names [7] = '{"six_ports", "eight_ports", "masked", "framing", "carrier_last_bundle",
                         "occasions_rel15_rel16", "saturation"};
    start_up();
    stream_gaps  = 1'b1;
    lite_stalls  = 1'b1;
    ready_policy = READY_RANDOM;
    foreach (names[i])
      fresh_case(names[i]);
  endtask

  // =========================================================================
  // Test: design review cases
  // =========================================================================
  // A start beat with tlast inside an open bundle drops the open bundle
  // and its own one-beat bundle.
  task automatic start_with_last_in_bundle();
    both_resets();
    cycles(4);
    offer_beats(3, 2'b11);
    offer_now(2'b01, 1'b1);
    cycles(8);
    // Interface, section 3.3
    reg_check(REG_DROP_COUNT, 32'h2, "after a start beat with tlast inside an open bundle");
  endtask

  // Sixteen dropped starts move max_cancel_0 to bundle index 16. With no
  // detection the report holds only the header and the residual energies
  // of the input, so the case's own beats stay valid apart from the index.
  task automatic late_bundle_index();
    localparam int DROPPED_STARTS = 16;
    int first_beat, header, stopped;

    both_resets();
    cycles(4);
    load_case("max_cancel_0");
    begin_case();
    drive_case(0, 1'b1, 1'b1, first_beat);
    header = next_expect(0);
    if (records[first_beat][131:130] != 2'b11 || records[header][130] !== 1'b1
        || records[header][23:0] != 24'h000000)
      fail("max_cancel_0 no longer opens with an occasion and a report without detections");

    // Specification, section 3.4, and interface, section 3.3
    for (int i = 0; i < DROPPED_STARTS; i++)
      send_beat(i == 0 ? 2'b11 : 2'b01, 1'b1, filler(i));
    records[first_beat][131:130] = 2'b01;

    // Interface, section 4.2
    records[header][24]    = 1'b0;
    records[header][23:16] = 8'(DROPPED_STARTS);

    drive_case(first_beat, 1'b1, 1'b0, stopped);
    finish_case();
  endtask

  task automatic test_review();
    start_up();

    // Back-to-back bundles with tvalid always high
    fresh_case("six_ports");
    fresh_case("framing");
    fresh_case("occasions_rel15_rel16");

    // Reports held across the next bundle's first decision
    ready_policy = READY_STALL;
    fresh_case("report_stall");
    fresh_case("eight_ports");
    fresh_case("cover_wf");
    fresh_case("cover_wt");
    ready_policy = READY_ALWAYS;

    // Framing and bundle position beyond the cases
    start_with_last_in_bundle();
    late_bundle_index();
  endtask

  // =========================================================================
  // Test: configuration writes
  // =========================================================================
  logic [31:0]  staged [0:63];
  bit           hammer_on   = 1'b0;
  bit           hammer_done = 1'b0;

  task automatic check_register_access();
    logic [1:0]  write_response, read_response;
    logic [31:0] data, value;
    longint      write_cycle, read_cycle;
    logic [3:0]  strobe;

    // Defaults and read-only registers
    check_defaults();
    reg_check(REG_IRQ_STATUS, 32'h0, "after reset");
    reg_check(REG_STATUS, 32'h2 & 32'h0, "after reset");
    reg_write(REG_ID, 32'hFFFFFFFF);
    reg_check(REG_ID, reg_default(REG_ID), "after a write to a read-only register");
    reg_write(REG_REPORT_COUNT, 32'hFFFF);
    reg_check(REG_REPORT_COUNT, 32'h0, "after a write to a read-only register");
    reg_write(REG_CANCEL_LAT, 32'hFF);
    reg_check(REG_CANCEL_LAT, 32'h0, "after a write to a read-only register");

    // Unmapped addresses
    for (int address = 'h54; address < 'h100; address += 'h2C) begin
      reg_write(address[7:0], 32'hFFFFFFFF);
      reg_check(address[7:0], 32'h0, "at an unmapped address");
    end
    reg_check(8'hFC, 32'h0, "at an unmapped address");

    // Staged registers with byte strobes
    for (logic [7:0] address = REG_THRESHOLD; address <= REG_CINIT_G1_L1; address = address + 8'd4) begin
      random_config = xorshift(random_config);
      value         = random_config;
      random_config = xorshift(random_config);
      strobe        = random_config[3:0] | 4'b0001;
      reg_write(address, value, strobe);
      data = (reg_default(address) & ~strobe_mask(strobe)) | (value & strobe_mask(strobe));
      reg_check(address, data & staged_bits(address), "after a strobed write");
    end
    reg_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    reg_check(REG_IRQ_ENABLE, 32'h3);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_check(REG_CONTROL, 32'h0, "CONTROL reads 0");

    // A write and a read of one register accepted together
    lite_access(1'b1, REG_THRESHOLD, 32'h13572468, 4'hF, 1'b1, REG_THRESHOLD,
                write_response, data, read_response, write_cycle, read_cycle);
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY)
      fail("write and read together not answered OKAY");
    if (read_cycle <= write_cycle && data === 32'h13572468)
      fail("read accepted with a write returned the new value");
    reg_check(REG_THRESHOLD, 32'h13572468, "after a write together with a read");
    restore_registers();
  endtask

  task automatic hammer_staged(input bit apply);
    logic [31:0] draw, value, expected;
    logic [7:0]  address;
    logic [3:0]  strobe;
    while (!beats_started)
      @(negedge clk);

    // The case stages its own values before its first beat
    for (logic [7:0] staged_address = REG_THRESHOLD; staged_address <= REG_CINIT_G1_L1; staged_address = staged_address + 8'd4) begin
      reg_read(staged_address, value);
      staged[staged_address[7:2]] = value;
    end

    while (hammer_on) begin
      random_config = xorshift(random_config);
      draw          = random_config;
      address = REG_THRESHOLD + {2'b00, 4'(draw[3:0] % 12), 2'b00};
      if (apply) begin
        reg_write(address, reg_default(address));
        reg_write(REG_CONTROL, 32'h1);
      end else begin
        random_config = xorshift(random_config);
        value         = random_config;
        strobe = draw[7:4];
        reg_write(address, value, strobe);
        staged[address[7:2]] = (staged[address[7:2]] & ~strobe_mask(strobe)) | (value & strobe_mask(strobe));
        expected = staged[address[7:2]] & staged_bits(address);
        reg_check(address, expected, "staged readback");
      end
      cycles(int'(draw[12:8]));
    end
    hammer_done = 1'b1;
  endtask

  task automatic hammer_case(input bit apply);
    int stopped;
    load_case("defaults_core");
    begin_case();
    hammer_on   = 1'b1;
    hammer_done = 1'b0;
    fork
      begin
        drive_case(0, 1'b1, 1'b0, stopped);
        while (expect_index < case_end)
          @(negedge clk);
        hammer_on = 1'b0;
      end
      hammer_staged(apply);
    join
    finish_case();
  endtask

  // Every core setting is changed and applied once the load pass of
  // eight_ports has ended, while its six passes run. The report must be
  // that of the settings copied at the load pass.
  task automatic apply_in_flight();
    int stopped, done_before;

    both_resets();
    cycles(4);
    load_case("eight_ports");
    begin_case();
    done_before = bundles_done;
    fork
      drive_case(0, 1'b0, 1'b0, stopped);
      begin
        while (!beats_started)
          @(negedge clk);
        reg_write(REG_THRESHOLD, 32'hFFFFFFFF);
        reg_write(REG_PORT_MASK, 32'h000000FF);
        reg_write(REG_MAX_CANCEL, 32'h00000000);
        reg_write(REG_COEF_0_1, 32'h03C003C0);
        reg_write(REG_COEF_2_3, 32'h01FF01FF);
        reg_write(REG_COEF_4, 32'h000003C0);

        // s_axis_tready rises only once the load pass has ended
        while (bundles_done == done_before)
          @(negedge clk);
        while (s_axis_tready !== 1'b1)
          @(negedge clk);

        // Interface, section 5.2
        reg_write(REG_CONTROL, 32'h1);
        if (case_reports != 0)
          fail("eight_ports reported before its APPLY in flight was answered");
      end
    join
    finish_case();
    restore_registers();
  endtask

  task automatic test_config();
    start_up();
    check_register_access();

    // Staged values that differ from the applied defaults, never applied
    both_resets();
    cycles(4);
    for (int i = 0; i < 64; i++)
      staged[i] = reg_default(8'(4 * i));
    hammer_case(1'b0);

    // APPLY of the defaults while bundles are in flight
    restore_registers();
    hammer_case(1'b1);
    fresh_case("config_phases");
    apply_in_flight();
  endtask

  // =========================================================================
  // Test: resets
  // =========================================================================
  // Aborts the running case once a few report beats have left, or after a
  // while without any
  task automatic abort_when_busy(input int beats);
    longint limit;
    limit = cycle + 4000;
    while (expects_seen < beats && cycle < limit)
      @(negedge clk);
    case_abort = 1'b1;
  endtask

  task automatic core_reset_mid_traffic();
    int stopped;

    // rst_n alone while six_ports streams in and out
    both_resets();
    cycles(4);
    load_case("six_ports");
    begin_case();
    fork
      drive_case(0, 1'b0, 1'b0, stopped);
      abort_when_busy(3);
    join
    s_axis_tvalid = 1'b0;
    rst_n = 1'b0;
    @(negedge clk);
    case_active = 1'b0;
    cycles(RESET_CYCLES - 1);
    rst_n = 1'b1;

    // The rest of the old occasion is discarded, then a new one is bit-exact
    case_abort = 1'b0;
    for (int i = 0; i < BUNDLE_BEATS; i++)
      send_beat(i == 0 ? 2'b01 : 2'b00, i == BUNDLE_BEATS - 1, filler(i));
    cycles(600);
    restore_registers();
    run_case("single_port");

    // A beat with tuser = 3 in the first cycle after rst_n
    load_case("single_port");
    begin_case();
    drive_case(0, 1'b0, 1'b1, stopped);
    if (records[stopped][131:130] != 2'b11)
      fail("single_port does not open with a tuser = 3 beat");
    do @(negedge clk); while (lite_clk !== 1'b1);
    core_reset();
    drive_case(stopped, 1'b0, 1'b0, stopped);
    finish_case();
  endtask

  task automatic lite_reset_mid_traffic();
    int          stopped;
    logic [1:0]  write_response, read_response;
    logic [31:0] data;
    longint      write_cycle, read_cycle, release_cycle;

    // lite_rst_n alone, core runs on with its shadow set
    both_resets();
    cycles(4);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    load_case("defaults_core");
    begin_case();
    fork
      drive_case(0, 1'b1, 1'b0, stopped);
      begin
        while (expects_seen < 2)
          @(negedge clk);
        lite_reset();
        irq_must_be_low = 1'b1;
        release_cycle = cycle;
        lite_access(1'b1, REG_THRESHOLD, 32'hA5A50F0F, 4'hF, 1'b1, REG_ID,
                    write_response, data, read_response, write_cycle, read_cycle);
        if (write_response !== RESP_OKAY || read_response !== RESP_OKAY || data !== reg_default(REG_ID))
          fail($sformatf("first access after lite_rst_n: bresp %b rresp %b ID %h",
                         write_response, read_response, data));
        check_defaults(REG_THRESHOLD);
        reg_check(REG_THRESHOLD, 32'hA5A50F0F, "after the first write following lite_rst_n");

        // No event may be left over from before the reset
        reg_read(REG_IRQ_STATUS, data);
        if (data[1] !== 1'b0 || (data[0] !== 1'b0 && last_report_end < release_cycle + 8))
          fail($sformatf("IRQ_STATUS %b after lite_rst_n with no later event", data[1:0]));
        irq_must_be_low = 1'b0;
        reg_write(REG_THRESHOLD, reg_default(REG_THRESHOLD));
      end
    join
    finish_case();
  endtask

  task automatic both_resets_mid_traffic();
    int          stopped;
    logic [1:0]  write_response, read_response;
    logic [31:0] data;
    longint      write_cycle, read_cycle;

    both_resets();
    cycles(4);
    load_case("six_ports");
    begin_case();
    fork
      drive_case(0, 1'b0, 1'b0, stopped);
      abort_when_busy(5);
    join
    s_axis_tvalid = 1'b0;

    // Both resets, then a beat and an AXI4-Lite access at once
    before_lite_edge();
    rst_n      = 1'b0;
    lite_rst_n = 1'b0;
    @(negedge clk);
    case_active = 1'b0;
    cycles(RESET_CYCLES - 1);
    lite_rst_n = 1'b1;
    rst_n      = 1'b1;

    // The first-cycle beat opens a bundle that a short tlast drops
    case_abort = 1'b0;
    fork
      for (int i = 0; i < 3; i++)
        send_beat(i == 0 ? 2'b11 : 2'b00, i == 2, filler(i));
      begin
        lite_access(1'b1, REG_IRQ_ENABLE, 32'h0, 4'hF, 1'b1, REG_ID,
                    write_response, data, read_response, write_cycle, read_cycle);
        if (write_response !== RESP_OKAY || read_response !== RESP_OKAY || data !== reg_default(REG_ID))
          fail($sformatf("first access after both resets: bresp %b rresp %b ID %h",
                         write_response, read_response, data));
      end
    join
    if (drop_count != 1)
      fail("first beat after both resets not taken as a bundle start");

    // The case expects its counts from zero
    core_reset();
    cycles(4);
    run_case("defaults_core");
  endtask

  // Count changes against reset edges, in both phases of clk
  task automatic drop_then_core_reset(input int phase);
    both_resets();
    cycles(4);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    offer_beats(3, 2'b11);
    if (phase == 0) before_lite_edge(); else lite_sync();
    offer_now(2'b00, 1'b1);
    cycles(3);
    core_reset();
    cycles(24);
    expect_status(2'b10, 2'b11, $sformatf("after a drop 4 cycles before rst_n, phase %0d", phase));
    reg_write(REG_IRQ_STATUS, 32'h3);
    expect_status(2'b00, 2'b11, "after clearing");
  endtask

  task automatic core_reset_without_event(input int phase);
    both_resets();
    cycles(4);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    offer_beats(2, 2'b11);
    offer_beats(1, 2'b01);
    cycles(24);
    reg_write(REG_IRQ_STATUS, 32'h3);
    expect_status(2'b00, 2'b11, "after clearing");
    reg_check(REG_DROP_COUNT, 32'h1);
    irq_must_be_low = 1'b1;
    if (phase == 0) before_lite_edge(); else lite_sync();
    core_reset();
    cycles(24);
    irq_must_be_low = 1'b0;
    expect_status(2'b00, 2'b11, $sformatf("after rst_n cleared DROP_COUNT, phase %0d", phase));
    reg_check(REG_DROP_COUNT, 32'h0);
  endtask

  task automatic drop_inside_lite_reset(input int phase);
    both_resets();
    cycles(4);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    offer_beats(3, 2'b11);
    before_lite_edge();
    lite_rst_n = 1'b0;
    if (phase == 1)
      @(negedge clk);
    offer_now(2'b00, 1'b1);
    cycles(phase == 1 ? RESET_CYCLES - 2 : RESET_CYCLES - 1);
    lite_rst_n = 1'b1;
    irq_must_be_low = 1'b1;
    cycles(24);
    expect_status(2'b00, 2'b00, $sformatf("after a drop inside lite_rst_n, phase %0d", phase));
    reg_write(REG_IRQ_ENABLE, 32'h3);
    cycles(24);
    irq_must_be_low = 1'b0;
    expect_status(2'b00, 2'b11, "with interrupts enabled again");
    reg_check(REG_DROP_COUNT, 32'h1);
  endtask

  task automatic drop_after_lite_reset(input int phase);
    both_resets();
    cycles(4);
    offer_beats(3, 2'b11);
    lite_reset();
    if (phase == 1)
      @(negedge clk);
    offer_now(2'b00, 1'b1);
    cycles(24);
    expect_status(2'b10, 2'b00, $sformatf("after a drop just after lite_rst_n, phase %0d", phase));
    reg_write(REG_IRQ_ENABLE, 32'h2);
    expect_status(2'b10, 2'b10, "with BUNDLE_DROPPED enabled");
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // The last report of defaults_core is held and released at a set phase
  task automatic release_last_report(input int phase);
    while (!last_held)
      @(negedge clk);
    ready_policy = READY_MANUAL;
    if (phase == 0) before_lite_edge(); else lite_sync();
    m_axis_tready = 1'b1;
    @(negedge clk);
    if (!e_m_fire || e_m_last !== 1'b1)
      fail("held tlast beat not taken on release");
  endtask

  task automatic report_then_core_reset();
    int stopped;
    both_resets();
    cycles(4);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    load_case("defaults_core");
    begin_case();
    ready_policy = READY_HOLD_LAST;
    fork
      drive_case(0, 1'b1, 1'b0, stopped);
      begin
        while (!last_held)
          @(negedge clk);
        reg_write(REG_IRQ_STATUS, 32'h3);
        release_last_report(0);
        cycles(3);
        core_reset();
      end
    join
    case_active  = 1'b0;
    ready_policy = READY_ALWAYS;
    cycles(24);
    expect_status(2'b01, 2'b01, "after a report ended 4 cycles before rst_n");
  endtask

  task automatic report_inside_lite_reset();
    int stopped;
    both_resets();
    cycles(4);
    load_case("defaults_core");
    begin_case();
    ready_policy = READY_HOLD_LAST;
    fork
      drive_case(0, 1'b1, 1'b0, stopped);
      begin
        while (!last_held)
          @(negedge clk);
        ready_policy = READY_MANUAL;
        before_lite_edge();
        lite_rst_n = 1'b0;
        @(negedge clk);
        m_axis_tready = 1'b1;
        @(negedge clk);
        if (!e_m_fire || e_m_last !== 1'b1)
          fail("held tlast beat not taken on release");
        cycles(RESET_CYCLES - 2);
        lite_rst_n = 1'b1;
      end
    join
    ready_policy = READY_ALWAYS;
    finish_case();
    reg_write(REG_IRQ_ENABLE, 32'h3);
    expect_status(2'b00, 2'b11, "after a report ended inside lite_rst_n");

    // REPORT_COUNT returns to 0 inside rst_n, which sets no bit
    irq_must_be_low = 1'b1;
    lite_sync();
    core_reset();
    cycles(24);
    irq_must_be_low = 1'b0;
    expect_status(2'b00, 2'b11, "after rst_n cleared REPORT_COUNT");
    reg_check(REG_REPORT_COUNT, 32'h0);
  endtask

  // APPLY of single_port against a rst_n pulse whose first low edge lies
  // shift cycles from the APPLY's handshake. rst_n leaves both register
  // sets alone, so the case stays bit-exact with its own pilot values.
  task automatic apply_against_core_reset(input int shift);
    localparam int APPLY_DELAY = 16;
    int          index, stopped;
    longint      start, delay, handshake, first_low, write_cycle, read_cycle;
    logic [1:0]  write_response, read_response;
    logic [31:0] data;

    both_resets();
    cycles(4);
    load_case("single_port");
    begin_case();
    index = 0;
    while (index < case_end && record_type(index) == REC_WRITE && records[index][39:32] != REG_CONTROL) begin
      reg_write(records[index][39:32], records[index][31:0]);
      index = index + 1;
    end
    if (record_type(index) != REC_WRITE)
      fail("single_port has no APPLY ahead of its first beat");

    // Handshake delay of a write offered from this lite_clk phase
    lite_sync();
    start = cycle;
    lite_access(1'b1, REG_IRQ_ENABLE, 32'h0, 4'hF, 1'b0, 8'h00,
                write_response, data, read_response, write_cycle, read_cycle);
    delay = write_cycle - start;

    // APPLY_DELAY is even, so the APPLY is offered from the same phase
    lite_sync();
    start     = cycle;
    handshake = start + APPLY_DELAY + delay;
    first_low = handshake + shift;
    fork
      begin
        cycles(APPLY_DELAY);
        lite_access(1'b1, REG_CONTROL, 32'h1, 4'hF, 1'b0, 8'h00,
                    write_response, data, read_response, write_cycle, read_cycle);
      end
      begin
        while (cycle < first_low - 1)
          @(negedge clk);
        rst_n = 1'b0;
        cycles(RESET_CYCLES);
        rst_n = 1'b1;
      end
    join
    if (write_cycle != handshake)
      fail($sformatf("APPLY accepted at cycle %0d, planned for %0d", write_cycle, handshake));
    if (write_response !== RESP_OKAY)
      fail($sformatf("APPLY against rst_n answered %b", write_response));

    drive_case(index + 1, 1'b0, 1'b0, stopped);
    finish_case();
  endtask

  // An APPLY that lite_rst_n meets at lite_clk edge count after the offer.
  // The master withdraws whatever is open when the reset falls. Both sets
  // must hold their defaults afterwards, whatever became of the APPLY, and
  // no response may follow the reset.
  task automatic apply_against_lite_reset(input int count);
    bit aw_done, w_done, b_done;

    both_resets();
    cycles(4);

    // Bit 0 of every field is set, so no staged value equals its default
    for (logic [7:0] address = REG_THRESHOLD; address <= REG_CINIT_G1_L1; address = address + 8'd4) begin
      random_config = xorshift(random_config);
      reg_write(address, random_config | 32'h00010001);
    end

    while (lite_busy)
      @(negedge clk);
    lite_busy = 1'b1;
    lite_sync();
    s_axil_awaddr  = REG_CONTROL;
    s_axil_wdata   = 32'h1;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    aw_done = 1'b0;
    w_done  = 1'b0;
    b_done  = 1'b0;
    for (int edges = 1; edges < count; edges++) begin
      lite_sync();
      if (l_b_fire) begin
        b_done        = 1'b1;
        s_axil_bready = 1'b0;
        if (l_bresp !== RESP_OKAY)
          fail($sformatf("APPLY answered %b", l_bresp));
      end
      if (l_aw_fire) begin
        aw_done        = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (l_w_fire) begin
        w_done        = 1'b1;
        s_axil_wvalid = 1'b0;
      end
    end
    lite_rst_n     = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    cycles(RESET_CYCLES);
    lite_rst_n = 1'b1;

    // A dropped request stays unanswered
    for (int edges = 0; edges < 16; edges++) begin
      lite_sync();
      if (l_bvalid !== 1'b0)
        fail($sformatf("bvalid after lite_rst_n met an APPLY at edge %0d", count));
    end
    lite_busy = 1'b0;
    $display("APPLY met by lite_rst_n at edge %0d: accepted %b, answered %b", count, aw_done && w_done, b_done);

    check_defaults();
    run_case("staged_unapplied");
  endtask

  // The first beat of staged_unapplied is taken at the first lite_clk
  // edge that samples lite_rst_n low (lead 0) or one clk cycle before it
  // (lead 1). Its staged set is never applied, so the applied set holds
  // its defaults before and after the reset, and the occasion must take
  // them in either placement.
  task automatic occasion_against_lite_reset(input int lead);
    int first_beat, stopped;

    both_resets();
    cycles(4);
    load_case("staged_unapplied");
    begin_case();
    drive_case(0, 1'b1, 1'b1, first_beat);
    if (records[first_beat][131:130] != 2'b11)
      fail("staged_unapplied does not open with a tuser = 3 beat");

    if (lead == 0) before_lite_edge(); else lite_sync();
    s_axis_tdata  = records[first_beat][127:0];
    s_axis_tuser  = records[first_beat][131:130];
    s_axis_tlast  = records[first_beat][129];
    s_axis_tvalid = 1'b1;
    if (lead == 0)
      lite_rst_n = 1'b0;
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    if (!e_s_fire)
      fail("first beat of staged_unapplied not taken at once");
    if (lead != 0)
      lite_rst_n = 1'b0;

    // Interface, section 5.2, and specification, section 3.4
    fork
      begin
        cycles(RESET_CYCLES);
        lite_rst_n = 1'b1;
      end
      drive_case(first_beat + 1, 1'b1, 1'b0, stopped);
    join
    finish_case();
  endtask

  task automatic test_resets();
    int shifts [6] = '{-8, -7, -4, 0, 1, 2};
    start_up();
    core_reset_mid_traffic();
    lite_reset_mid_traffic();
    both_resets_mid_traffic();
    for (int phase = 0; phase < 2; phase++) begin
      drop_then_core_reset(phase);
      core_reset_without_event(phase);
      drop_inside_lite_reset(phase);
      drop_after_lite_reset(phase);
    end
    report_then_core_reset();
    report_inside_lite_reset();
    foreach (shifts[i])
      apply_against_core_reset(shifts[i]);
    for (int count = 2; count <= 6; count++)
      apply_against_lite_reset(count);
    for (int lead = 0; lead < 2; lead++)
      occasion_against_lite_reset(lead);
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_stream = 32'h9E3779B9 ^ (seed * 32'h01000193);
    random_output = 32'h7F4A7C15 ^ (seed * 32'h00010DCD);
    random_lite   = 32'h94D049BB ^ (seed * 32'h000B5297);
    random_config = 32'h2545F491 ^ (seed * 32'h00C0FFEE);
    $display("zaniah_tb: test %s, seed %0d, clk period %0.6f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     test_workload();
      "cases":        test_cases();
      "backpressure": test_backpressure();
      "review":       test_review();
      "config":       test_config();
      "resets":       test_resets();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(8);
    end_run();
  end

endmodule
