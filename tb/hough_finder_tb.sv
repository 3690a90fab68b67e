module hough_finder_tb;

  import hough_model_pkg::*;

  localparam int EVENT_TIMES = hough_pkg::EVENT_TIMES;
  localparam int LATENCY_LIMIT = 300;
  localparam real INTERVAL_LIMIT = 8.0;
  localparam int RELEASE_QUIET_CYCLES = 3 + 256;
  localparam int REGISTER_TIMEOUT = 400;
  localparam int REGISTER_ACK_EDGES_MIN = 3;
  localparam int REGISTER_ACK_EDGES_MAX = 4;
  localparam realtime REGISTER_DRIVE_DELAY = 1.0;
  localparam realtime REGISTER_PERIOD = 50.0;
  localparam int ERROR_PRINT_LIMIT = 30;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_STALL_EACH,
    READY_LOW
  } ready_mode_t;

  typedef enum int {
    TABLES_REALISTIC,
    TABLES_WIDE
  } table_style_t;

  typedef struct packed {
    logic [31:0] word;
    int gap;
  } offer_t;

  typedef struct packed {
    logic [3:0][31:0] words;
    int index;
    int delivered;
    longint last_segment_cycle;
    bit has_segment;
    bit check_latency;
  } window_t;

  // ports
  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        seg_valid;
  logic [31:0] seg_data;
  logic        seg_ready;
  logic        cand_valid;
  logic [31:0] cand_data;
  logic        cand_ready;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  hough_finder dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .seg_ready(seg_ready),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_ready(cand_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  int seed;
  real clock_period;
  hough_model model;
  int errors;

  longint cycle;
  realtime last_clock_edge;
  realtime last_register_edge;

  // reset tracking
  int core_reset_edges;
  int release_quiet;
  bit core_checks;
  longint core_release_cycle;
  realtime core_down_time;
  realtime core_up_time;
  int register_reset_edges;
  int register_high_edges;
  bit register_checks;
  bit previous_reg_ack;
  logic [31:0] previous_reg_rdata;
  realtime core_edge_two_time;

  // scan side
  logic [31:0] scan_noise;

  // segment side
  offer_t offer_queue[$];
  offer_t offer_current;
  bit offer_active;
  bit offer_hold;
  bit vary_refused;
  bit accepted_now;
  longint previous_segment_accept;
  longint voting_older;
  longint voting_newer;
  bit window_dense;
  int window_voting;
  longint window_first_segment;
  longint window_last_segment;
  int windows_closed;
  int words_accepted;
  int segments_voted;
  bit check_latency;

  // candidate side
  window_t window_queue[$];
  ready_mode_t ready_mode;
  int ready_hold;
  bit transfer_now;
  bit previous_valid;
  bit previous_ready;
  logic [31:0] previous_data;
  longint last_ready_low_cycle;
  int words_received;
  int windows_completed;
  int windows_flushed;
  int max_latency;
  int latency_windows;
  real max_interval;
  int interval_windows;

  // register side
  bit abort_register;
  realtime reset_change_time;
  int closing_segments;
  bit status_polling;
  int status_reads;
  int register_ack_edges_max;
  int timed_transfers;
  bit idle_expected;
  int linger_next;
  int linger_percent;
  bit table_known [256];
  logic [31:0] table_shadow [256];

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR t=%0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 12.8;
    clk = 1'b0;
    forever begin
      #(clock_period / 2.0);
      clk = ~clk;
    end
  end

  // odd phase so that no reg_clk edge meets a clk edge
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    reg_clk = 1'b0;
    #(3.7 + 2.0 * (phase_seed % 8));
    forever begin
      reg_clk = 1'b1;
      #(REGISTER_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REGISTER_PERIOD / 2.0);
    end
  end

  always @(negedge rst_n) begin
    core_down_time = $realtime;
    core_up_time = 1.0e12;
    core_edge_two_time = 1.0e12;
  end

  always @(posedge rst_n)
    core_up_time = $realtime;

  always @(posedge rst_n or negedge rst_n or posedge reg_rst_n or negedge reg_rst_n)
    reset_change_time = $realtime;

  // clk side: sample at the edge, drive right after it
  always @(posedge clk) begin
    cycle = cycle + 1;
    last_clock_edge = $realtime;
    track_core_reset();
    segment_side();
    candidate_side();
    if (core_reset_edges == 2)
      flush_core();
    drive_segment();
    drive_ready();
    drive_scan();
  end

  task automatic track_core_reset();
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges == 2)
        core_edge_two_time = $realtime;
      if (core_reset_edges == 3)
        core_checks = 1;
      release_quiet = 0;
    end else begin
      if (core_reset_edges > 0) begin
        release_quiet = RELEASE_QUIET_CYCLES;
        core_release_cycle = cycle;
      end
      core_reset_edges = 0;
    end

    if (!core_checks)
      return;

    if (core_reset_edges >= 3 && seg_ready)
      fail("seg_ready high from the third clk edge of rst_n");
    if (core_reset_edges >= 3 && cand_valid)
      fail("cand_valid high from the third clk edge of rst_n");
    if (release_quiet > 0) begin
      if (seg_ready)
        fail($sformatf("seg_ready high %0d cycles after rst_n release", cycle - core_release_cycle));
      release_quiet--;
    end
  endtask

  task automatic segment_side();
    logic [31:0] word;
    word_action_t action;
    window_t window;

    accepted_now = 0;
    if (!core_checks)
      return;

    if (window_queue.size() > 0 && seg_ready)
      fail("seg_ready high while a closed window has not sent its fourth word");
    if (previous_segment_accept == cycle - 1 && seg_ready)
      fail("seg_ready high in the cycle after a segment was accepted");

    if (!(seg_valid && seg_ready))
      return;

    accepted_now = 1;
    word = seg_data;
    words_accepted++;
    if (word[31:30] == KIND_SEGMENT)
      previous_segment_accept = cycle;

    action = model.accept(word);
    case (action)
      WORD_OPENED: begin
        window_dense = 1;
        window_voting = 0;
      end
      WORD_VOTED: begin
        segments_voted++;
        if (offer_queue.size() > 0 && offer_queue[0].word[31:30] == KIND_END && offer_queue[0].gap == 0)
          closing_segments++;
        if (voting_older >= 0 && cycle - voting_older < 10)
          fail($sformatf("segment accepted %0d cycles after the segment two before it", cycle - voting_older));
        voting_older = voting_newer;
        voting_newer = cycle;
        window_voting++;
        if (window_voting == 1)
          window_first_segment = cycle;
        else if (offer_current.gap != 0)
          window_dense = 0;
        window_last_segment = cycle;
      end
      WORD_CLOSED: begin
        for (int rank = 0; rank < 4; rank++)
          window.words[rank] = model.words[rank];
        window.index = windows_closed;
        window.delivered = 0;
        window.has_segment = window_voting > 0;
        window.last_segment_cycle = window_last_segment;
        window.check_latency = check_latency;
        window_queue.push_back(window);
        windows_closed++;
        if (window_dense && window_voting == WINDOW_SEGMENTS) begin
          real interval;
          interval = real'(window_last_segment - window_first_segment) / real'(WINDOW_SEGMENTS - 1);
          interval_windows++;
          if (interval > max_interval)
            max_interval = interval;
        end
        window_voting = 0;
      end
      default: begin
      end
    endcase
  endtask

  task automatic candidate_side();
    window_t window;
    logic [31:0] expected;
    int latency;

    transfer_now = 0;
    if (!core_checks)
      return;

    if (!cand_ready)
      last_ready_low_cycle = cycle;

    if (previous_valid && !previous_ready && core_reset_edges == 0) begin
      if (!cand_valid)
        fail("cand_valid fell before its word was taken");
      else if (cand_data !== previous_data)
        fail($sformatf("cand_data changed from %08h to %08h while not taken", previous_data, cand_data));
    end

    if (cand_valid && cand_ready) begin
      transfer_now = 1;
      words_received++;
      if (window_queue.size() == 0) begin
        fail($sformatf("unexpected candidate word %08h", cand_data));
      end else begin
        window = window_queue.pop_front();
        expected = window.words[window.delivered];
        if (cand_data !== expected)
          fail($sformatf("window %0d rank %0d: candidate word %08h, model %08h", window.index, window.delivered, cand_data, expected));
        window.delivered++;
        if (window.delivered < 4) begin
          window_queue.push_front(window);
        end else begin
          windows_completed++;
          if (window.has_segment && last_ready_low_cycle < window.last_segment_cycle) begin
            latency = int'(cycle - window.last_segment_cycle);
            latency_windows++;
            if (latency > max_latency)
              max_latency = latency;
            if (window.check_latency && latency > LATENCY_LIMIT)
              fail($sformatf("window %0d: last word %0d cycles after its last segment", window.index, latency));
          end
        end
      end
    end

    previous_valid = cand_valid;
    previous_ready = cand_ready;
    previous_data = cand_data;
  endtask

  // words accepted at edges 1 and 2 of rst_n are lost with everything behind the port
  task automatic flush_core();
    windows_flushed += window_queue.size();
    window_queue.delete();
    model.reset();
    voting_older = -100;
    voting_newer = -100;
    previous_segment_accept = -100;
    window_voting = 0;
    idle_expected = 0;
  endtask

  task automatic drive_segment();
    offer_t entry;

    if (accepted_now)
      offer_active = 0;

    if (!offer_active && !offer_hold && offer_queue.size() > 0) begin
      entry = offer_queue.pop_front();
      if (entry.gap > 0) begin
        entry.gap--;
        offer_queue.push_front(entry);
      end else begin
        offer_current = entry;
        offer_active = 1;
      end
    end

    if (offer_active && vary_refused && window_queue.size() > 0) begin
      seg_valid <= ($urandom % 4) != 0;
      seg_data <= $urandom;
    end else if (offer_active) begin
      seg_valid <= 1'b1;
      seg_data <= offer_current.word;
    end else begin
      seg_valid <= 1'b0;
      seg_data <= $urandom;
    end
  endtask

  // scan_in changes every cycle in func, where no flop may capture it
  task automatic drive_scan();
    scan_noise = scan_noise ^ (scan_noise << 13);
    scan_noise = scan_noise ^ (scan_noise >> 17);
    scan_noise = scan_noise ^ (scan_noise << 5);
    scan_in <= scan_noise[7:0];
  endtask

  task automatic drive_ready();
    case (ready_mode)
      READY_ALWAYS:
        cand_ready <= 1'b1;
      READY_LOW:
        cand_ready <= 1'b0;
      READY_RANDOM: begin
        if (ready_hold > 0) begin
          ready_hold--;
        end else if ($urandom % 2 == 0) begin
          cand_ready <= 1'b1;
          ready_hold = $urandom % 6;
        end else begin
          cand_ready <= 1'b0;
          ready_hold = ($urandom % 10 == 0) ? $urandom % 80 : $urandom % 5;
        end
      end
      READY_STALL_EACH: begin
        if (transfer_now) begin
          cand_ready <= 1'b0;
          ready_hold = 1 + (($urandom % 6 == 0) ? $urandom % 200 : $urandom % 12);
        end else if (ready_hold > 0) begin
          ready_hold--;
        end else begin
          cand_ready <= 1'b1;
        end
      end
      default:
        cand_ready <= 1'b1;
    endcase
  endtask

  // register side
  always @(posedge reg_clk) begin
    last_register_edge = $realtime;
    if (!reg_rst_n) begin
      register_reset_edges++;
      register_high_edges = 0;
      if (register_reset_edges == 3)
        register_checks = 1;
    end else begin
      register_reset_edges = 0;
      register_high_edges++;
    end

    // outside a reset, reg_rdata is loaded only at the edge at which reg_ack rises
    if (register_checks && register_high_edges >= 2 && reg_rdata !== previous_reg_rdata && !(reg_ack && !previous_reg_ack))
      fail($sformatf("reg_rdata changed from %08h to %08h without a rising reg_ack", previous_reg_rdata, reg_rdata));
    previous_reg_rdata = reg_rdata;

    if (register_checks && register_reset_edges >= 3 && reg_ack)
      fail("reg_ack high from the third reg_clk edge of reg_rst_n");

    // an acknowledge needs the core out of reset and clear for the whole crossing
    if (register_checks && core_checks && reg_ack && !previous_reg_ack
        && $realtime - 6.0 * REGISTER_PERIOD > core_down_time + 3.0 * clock_period
        && $realtime < core_up_time + real'(RELEASE_QUIET_CYCLES) * clock_period)
      fail("reg_ack rose while the core was in reset or initial clear");
    previous_reg_ack = reg_ack;
  end

  // the acknowledge level is held low from the second clk edge of rst_n until the clear
  // ends, so an acknowledge given before that edge raises reg_ack within two reg_clk periods
  always @(posedge reg_ack)
    if (core_checks && $realtime > core_edge_two_time + 2.0 * REGISTER_PERIOD
        && $realtime < core_up_time + real'(RELEASE_QUIET_CYCLES) * clock_period)
      fail("reg_ack rose from an acknowledge given after the second clk edge of rst_n");

  // outputs change only at their own clock's rising edge
  always @(seg_ready)
    if (core_checks && $realtime != last_clock_edge)
      fail("seg_ready changed between clk edges");

  always @(cand_valid)
    if (core_checks && $realtime != last_clock_edge)
      fail("cand_valid changed between clk edges");

  always @(cand_data)
    if (core_checks && $realtime != last_clock_edge)
      fail("cand_data changed between clk edges");

  always @(reg_ack)
    if (register_checks && $realtime != last_register_edge)
      fail("reg_ack changed between reg_clk edges");

  always @(reg_rdata)
    if (register_checks && $realtime != last_register_edge)
      fail("reg_rdata changed between reg_clk edges");

  always @(scan_out[6:0])
    if (core_checks && $realtime != last_clock_edge)
      fail("scan_out[6:0] changed between clk edges");

  always @(scan_out[7])
    if (register_checks && $realtime != last_register_edge)
      fail("scan_out[7] changed between reg_clk edges");

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data, output bit completed);
    int waited;
    int linger;
    realtime requested;

    completed = 0;
    read_data = '0;
    @(posedge reg_clk);
    #(REGISTER_DRIVE_DELAY);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    requested = $realtime;

    waited = 0;
    while (!reg_ack && !abort_register && waited < REGISTER_TIMEOUT) begin
      @(posedge reg_clk);
      #(REGISTER_DRIVE_DELAY);
      waited++;
    end

    // reg_rst_n hit the transfer: give it up and start afresh later
    if (abort_register && !reg_ack) begin
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(posedge reg_clk);
        #(REGISTER_DRIVE_DELAY);
        waited++;
      end while ((!reg_rst_n || reg_ack || waited < 2) && waited < REGISTER_TIMEOUT);
      return;
    end

    if (!reg_ack) begin
      fail($sformatf("register access to %02h: no reg_ack", address));
      reg_req = 1'b0;
      return;
    end

    read_data = reg_rdata;

    // the request is taken at the first edge, and reg_ack follows at a bounded edge once
    // both resets and the initial clear lie well before it
    if (rst_n && reg_rst_n && reset_change_time + real'(RELEASE_QUIET_CYCLES + 4) * clock_period + 6.0 * REGISTER_PERIOD < requested) begin
      timed_transfers++;
      if (waited - 1 > register_ack_edges_max)
        register_ack_edges_max = waited - 1;
      if (waited - 1 < REGISTER_ACK_EDGES_MIN || waited - 1 > REGISTER_ACK_EDGES_MAX)
        fail($sformatf("register access to %02h: reg_ack rose at edge %0d after the request was taken", address, waited - 1));
    end

    // a host may keep reg_req high for a while after reg_ack rises
    linger = linger_next;
    linger_next = 0;
    if (linger == 0 && linger_percent > 0 && $urandom_range(0, 99) < linger_percent)
      linger = $urandom_range(1, 10);
    for (int edge_count = 0; edge_count < linger && !abort_register; edge_count++) begin
      @(posedge reg_clk);
      #(REGISTER_DRIVE_DELAY);
      if (!reg_ack && !abort_register)
        fail($sformatf("register access to %02h: reg_ack fell while reg_req was high", address));
    end

    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;

    waited = 0;
    while (reg_ack && waited < REGISTER_TIMEOUT) begin
      @(posedge reg_clk);
      #(REGISTER_DRIVE_DELAY);
      waited++;
    end
    if (reg_ack)
      fail($sformatf("register access to %02h: reg_ack stays high", address));
    else
      completed = 1;
  endtask

  function automatic bit counter_address(logic [7:0] address);
    return address >= ADDRESS_FORMAT_ERRORS && address <= ADDRESS_REFUSED_WRITES;
  endfunction

  // follows every write the block must apply, or count as refused
  task automatic note_write(logic [7:0] address, logic [31:0] data);
    case (address)
      ADDRESS_CONTROL:
        if (data[0])
          idle_expected = 0;
      ADDRESS_FORMAT_ERRORS:
        model.format_errors = 0;
      ADDRESS_MARKER_ERRORS:
        model.marker_errors = 0;
      ADDRESS_OVERFLOW_SEGMENTS:
        model.overflow_segments = 0;
      ADDRESS_REFUSED_WRITES:
        model.refused_writes = 0;
      default:
        if (model.table_address(address)) begin
          if (idle_expected) begin
            model.write_table(address, data);
            table_known[address] = 1;
            table_shadow[address] = model.read_table(address);
          end else
            model.refused_writes = model.saturate(model.refused_writes);
        end
    endcase
  endtask

  // a write returns the register as it was before the write
  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] prior;
    bit completed;
    register_access(1'b1, address, data, prior, completed);
    if (!completed) begin
      fail($sformatf("write to %02h did not complete", address));
      return;
    end
    if (model.table_address(address) && table_known[address] && prior !== table_shadow[address])
      fail($sformatf("write to %02h returns %08h, the row held %08h", address, prior, table_shadow[address]));
    if (address > ADDRESS_REFUSED_WRITES && !model.table_address(address) && prior !== 32'd0)
      fail($sformatf("write to unlisted address %02h returns %08h", address, prior));
    note_write(address, data);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    bit completed;
    register_access(1'b0, address, '0, data, completed);
    if (!completed)
      fail($sformatf("read of %02h did not complete", address));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
  endtask

  function automatic logic [31:0] status_word(bit idle, bit window, bit scan);
    logic [31:0] value;
    value = '0;
    value[0] = idle;
    value[1] = window;
    value[3] = scan;
    value[18:16] = 3'(EVENT_TIMES);
    return value;
  endfunction

  task automatic set_enable(bit value);
    write_register(ADDRESS_CONTROL, {31'd0, value});
  endtask

  // idle may only be reported once every accepted window has sent its words
  task automatic wait_idle();
    logic [31:0] status;
    for (int attempt = 0; attempt < 300; attempt++) begin
      read_register(ADDRESS_STATUS, status);
      if (status[2])
        fail("STATUS reads the initial clear as running");
      if (status[18:16] != 3'(EVENT_TIMES))
        fail($sformatf("STATUS gives %0d event times", status[18:16]));
      if (status[0]) begin
        if (window_queue.size() > 0)
          fail("STATUS idle while a window has words to send");
        if (model.window_open)
          fail("STATUS idle while a window is open");
        if (status[1] || status[3])
          fail($sformatf("STATUS %08h is idle with work running", status));
        idle_expected = 1;
        return;
      end
    end
    fail("the finder never became idle");
  endtask

  task automatic program_tables();
    if (!idle_expected)
      fail("bench: tables written while not idle");
    for (int address = 0; address < 256; address++)
      if (model.table_address(8'(address)))
        write_register(8'(address), model.read_table(8'(address)));
  endtask

  task automatic verify_tables(string what);
    for (int address = 0; address < 256; address++)
      if (model.table_address(8'(address)))
        expect_register(8'(address), model.read_table(8'(address)), what);
  endtask

  task automatic check_counters(string what);
    expect_register(ADDRESS_FORMAT_ERRORS, model.format_errors, {what, " FORMAT_ERRORS"});
    expect_register(ADDRESS_MARKER_ERRORS, model.marker_errors, {what, " MARKER_ERRORS"});
    expect_register(ADDRESS_OVERFLOW_SEGMENTS, model.overflow_segments, {what, " OVERFLOW_SEGMENTS"});
    expect_register(ADDRESS_REFUSED_WRITES, model.refused_writes, {what, " REFUSED_WRITES"});
  endtask

  task automatic clear_counters();
    for (int address = ADDRESS_FORMAT_ERRORS; address <= ADDRESS_REFUSED_WRITES; address++)
      write_register(8'(address), $urandom);
  endtask

  function automatic void randomize_tables(table_style_t style);
    for (int k = 0; k < EVENT_TIMES; k++) begin
      if (style == TABLES_REALISTIC) begin
        model.event_time[k] = 8'(8 + 24 * k + $urandom_range(0, 6));
        model.threshold[k] = 4'($urandom_range(1, 3));
      end else begin
        model.event_time[k] = 8'($urandom_range(0, 120));
        model.threshold[k] = 4'(($urandom % 4 == 0) ? $urandom_range(0, 15) : $urandom_range(0, 3));
      end
    end
    for (int s = 0; s < SUPERLAYERS; s++) begin
      model.scale[s] = (style == TABLES_REALISTIC) ? 8'($urandom_range(96, 255)) : 8'($urandom);
      for (int c = 0; c < CURVATURE_BINS; c++) begin
        if (style == TABLES_REALISTIC || $urandom % 4 != 0)
          model.offset[s][c] = 8'(((c - 8) * (s + 1)) / 3 + $urandom_range(0, 2) - 1);
        else
          model.offset[s][c] = 8'($urandom);
      end
    end
    for (int i = 0; i < DRIFT_ENTRIES; i++) begin
      if (style == TABLES_REALISTIC)
        model.drift_table[i] = 8'((i * 3 + $urandom_range(0, 3)) > 255 ? 255 : i * 3 + $urandom_range(0, 3));
      else
        model.drift_table[i] = 8'($urandom);
    end
  endfunction

  function automatic logic [31:0] random_segment();
    return segment_word($urandom_range(0, 8), $urandom_range(0, 1023), $urandom_range(0, 255), 1'($urandom));
  endfunction

  // a segment whose vote for plane k lands on (c, p), found by construction from the tables
  function automatic bit track_segment(int k, int c, int p, output logic [31:0] word);
    int superlayer;
    int phi_bin;
    int phi;
    int drift_time;
    bit right;
    int shift;
    int wire_phi;
    word = '0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      superlayer = $urandom_range(0, 8);
      phi_bin = p + int'(model.offset[superlayer][c]);
      if (phi_bin < 0 || phi_bin > 255)
        continue;
      phi = 4 * phi_bin + $urandom_range(0, 3);
      drift_time = int'(model.event_time[k]) + $urandom_range(0, 255 - int'(model.event_time[k]));
      right = 1'($urandom);
      shift = model.corrected_phi(k, segment_word(superlayer, 512, drift_time, right)) - 512;
      wire_phi = phi - shift;
      if (wire_phi < 0 || wire_phi > 1023)
        continue;
      word = segment_word(superlayer, wire_phi, drift_time, right);
      if (model.vote_bin(k, c, word) != p)
        $display("bench: track segment misses its bin");
      return 1;
    end
    return 0;
  endfunction

  task automatic offer(logic [31:0] word, int gap);
    offer_t entry;
    entry.word = word;
    entry.gap = gap;
    offer_queue.push_back(entry);
  endtask

  task automatic queue_track_window(logic [7:0] tag, int segments, int tracks, int noise_percent, int start_gap, int gap_max);
    int track_k [4];
    int track_c [4];
    int track_p [4];
    int track;
    logic [31:0] word;
    for (int i = 0; i < 4; i++) begin
      track_k[i] = $urandom_range(0, EVENT_TIMES - 1);
      track_c[i] = $urandom_range(0, 15);
      track_p[i] = $urandom_range(8, 247);
    end
    offer(start_word(tag), start_gap);
    for (int i = 0; i < segments; i++) begin
      track = $urandom_range(0, tracks - 1);
      if ($urandom_range(0, 99) < noise_percent || !track_segment(track_k[track], track_c[track], track_p[track], word))
        word = random_segment();
      offer(word, (gap_max > 0) ? $urandom_range(0, gap_max) : 0);
    end
    offer(end_word(), 0);
  endtask

  task automatic random_window(logic [7:0] tag);
    int segments;
    int tracks;
    int choice;
    logic [31:0] word;
    int track_k [4];
    int track_c [4];
    int track_p [4];
    int track;

    // a stray word before the window
    choice = $urandom_range(0, 19);
    if (choice == 0)
      offer(random_segment(), $urandom_range(0, 3));
    else if (choice == 1)
      offer(end_word(), $urandom_range(0, 3));
    else if (choice == 2)
      offer({KIND_RESERVED, 30'($urandom)}, $urandom_range(0, 3));
    else if (choice == 3)
      offer(segment_word($urandom_range(9, 15), $urandom_range(0, 1023), $urandom_range(0, 255), 1'($urandom)), 0);

    for (int i = 0; i < 4; i++) begin
      track_k[i] = $urandom_range(0, EVENT_TIMES - 1);
      track_c[i] = $urandom_range(0, 15);
      track_p[i] = $urandom_range(0, 255);
    end
    tracks = $urandom_range(1, 4);
    segments = $urandom_range(0, 40);

    offer(start_word(tag), ($urandom % 8 == 0) ? $urandom_range(0, 60) : $urandom_range(0, 3));
    for (int i = 0; i < segments; i++) begin
      choice = $urandom_range(0, 99);
      if (choice < 4)
        word = segment_word($urandom_range(9, 15), $urandom_range(0, 1023), $urandom_range(0, 255), 1'($urandom));
      else if (choice < 6)
        word = {KIND_RESERVED, 30'($urandom)};
      else if (choice < 8)
        word = start_word(8'($urandom));
      else if (choice < 20)
        word = random_segment();
      else begin
        track = $urandom_range(0, tracks - 1);
        if (!track_segment(track_k[track], track_c[track], track_p[track], word))
          word = random_segment();
      end
      offer(word, ($urandom % 5 == 0) ? $urandom_range(1, 12) : 0);
    end
    offer(end_word(), ($urandom % 4 == 0) ? $urandom_range(1, 6) : 0);
  endtask

  // every offered word taken and every closed window's words received
  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((offer_queue.size() > 0 || offer_active || window_queue.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain: %0d words to offer, %0d windows with words to send", offer_queue.size() + int'(offer_active), window_queue.size()));
    repeat (20) @(posedge clk);
  endtask

  task automatic pulse_core_reset(realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_register_reset(realtime length);
    abort_register = 1;
    reg_rst_n = 1'b0;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(0.37 * clock_period);
    rst_n = 1'b1;
    repeat (5) @(posedge reg_clk);
    #(7.3);
    reg_rst_n = 1'b1;
    abort_register = 0;
  endtask

  task automatic start_traffic(table_style_t style);
    power_on_reset();
    wait_idle();
    randomize_tables(style);
    program_tables();
    set_enable(1'b1);
  endtask

  task automatic require(bit condition, string what);
    if (!condition)
      fail({"bench did not reach: ", what});
  endtask

  // sustained workload
  task automatic test_workload();
    int segments;
    int start_gap;
    start_traffic(TABLES_REALISTIC);
    check_latency = 1;
    ready_mode = READY_ALWAYS;
    for (int window = 0; window < 16; window++) begin
      start_gap = (window == 5 || window == 11) ? $urandom_range(150, 400) : 0;
      segments = (window % 5 == 3) ? $urandom_range(1, 6) : WINDOW_SEGMENTS;
      queue_track_window(8'(window), segments, $urandom_range(1, 4), 20, start_gap, 0);
    end
    drain(40000);
    check_counters("workload");
    $display("FIGURE segment_interval_cycles %0.2f", max_interval);
    $display("FIGURE window_latency_cycles %0d", max_latency);
    require(interval_windows >= 8, "full windows measured");
    require(latency_windows >= 14, "window latencies measured");
    if (max_interval > INTERVAL_LIMIT)
      fail($sformatf("segment interval %0.2f cycles", max_interval));
    if (max_latency > LATENCY_LIMIT)
      fail($sformatf("window latency %0d cycles", max_latency));
  endtask

  task automatic test_random();
    start_traffic(($urandom % 2 == 0) ? TABLES_WIDE : TABLES_REALISTIC);
    verify_tables("after load");
    ready_mode = READY_RANDOM;
    for (int window = 0; window < 14; window++) begin
      if (window == 7) begin
        drain(60000);
        set_enable(1'b0);
        wait_idle();
        check_counters("mid run");
        randomize_tables(($urandom % 2 == 0) ? TABLES_WIDE : TABLES_REALISTIC);
        program_tables();
        set_enable(1'b1);
      end
      random_window(8'($urandom));
    end
    drain(60000);
    check_counters("end of run");
    require(windows_completed >= 12, "random windows checked");
  endtask

  task automatic set_vote_tables();
    for (int k = 0; k < EVENT_TIMES; k++) begin
      model.event_time[k] = 8'(10 * k);
      model.threshold[k] = '0;
    end
    for (int i = 0; i < DRIFT_ENTRIES; i++)
      model.drift_table[i] = 8'(4 * i);
    for (int s = 0; s < SUPERLAYERS; s++) begin
      model.scale[s] = (s < 6) ? 8'd0 : 8'd255;
      for (int c = 0; c < CURVATURE_BINS; c++) begin
        case (s)
          0: model.offset[s][c] = 8'sd0;
          1: model.offset[s][c] = 8'(c);
          2: model.offset[s][c] = (c % 8 < 4) ? 8'sd0 : 8'sd1;
          3: model.offset[s][c] = (c % 2 == 0) ? -8'sd128 : 8'sd127;
          4: model.offset[s][c] = (c == 7 || c == 15) ? 8'sd0 : 8'sd100;
          5: model.offset[s][c] = (c == 7 || c == 8) ? 8'sd0 : 8'sd100;
          6: model.offset[s][c] = (c == 8) ? 8'sd0 : 8'sd100;
          default: model.offset[s][c] = 8'(c - 8);
        endcase
      end
    end
  endtask

  task automatic test_votes();
    int wire_phi;

    power_on_reset();
    wait_idle();
    set_vote_tables();
    program_tables();
    set_enable(1'b1);
    ready_mode = READY_ALWAYS;

    // all eight votes of a bank in one word, back to back across segments, saturation
    offer(start_word(8'h10), 0);
    repeat (20)
      offer(segment_word(0, 400, 50, 0), 0);
    offer(end_word(), 0);
    drain(5000);
    if (model.words[0] != candidate_word(8'h10, 1, 0, 0, 0, 100, 15))
      fail("model: saturated plateau");

    // last slot of one segment and first slot of the next on one word
    offer(start_word(8'h11), 0);
    for (int i = 0; i < 6; i++) begin
      offer(segment_word(1, 4 * 60, 40, 0), 0);
      offer(segment_word(1, 4 * 53, 40, 0), 0);
    end
    offer(end_word(), 0);

    // two merged words per bank
    offer(start_word(8'h12), 0);
    for (int i = 0; i < 5; i++)
      offer(segment_word(2, 4 * (30 + i % 2) + i % 4, 35, 1'(i)), 0);
    offer(end_word(), 0);

    // last votes on word 0, met by the first scan read
    offer(start_word(8'h13), 0);
    offer(segment_word(0, 4 * 200, 45, 0), 0);
    offer(segment_word(4, 3, 45, 0), 0);
    offer(end_word(), 0);
    offer(start_word(8'h14), 0);
    offer(segment_word(1, 4 * 7 + 2, 45, 0), 0);
    offer(segment_word(1, 4 * 7 + 1, 45, 1), 0);
    offer(end_word(), 0);
    drain(8000);

    // bins 0 and 255, offsets -128 and 127, outside the plane
    offer(start_word(8'h15), 0);
    offer(segment_word(0, 0, 30, 0), 0);
    offer(segment_word(0, 1023, 30, 1), 0);
    offer(segment_word(3, 4 * 127, 30, 0), 0);
    offer(segment_word(3, 4 * 128 + 3, 30, 0), 0);
    offer(segment_word(3, 4 * 126, 30, 0), 0);
    offer(end_word(), 0);

    // curvature 7 against 8, the bank boundary
    offer(start_word(8'h16), 0);
    offer(segment_word(5, 4 * 90, 40, 0), 0);
    offer(end_word(), 0);
    offer(start_word(8'h17), 0);
    offer(segment_word(5, 4 * 90, 40, 0), 0);
    offer(segment_word(6, 4 * 90, 40, 0), 0);
    offer(end_word(), 0);

    // drift below, at and above the event times
    offer(start_word(8'h18), 0);
    for (int k = 0; k < EVENT_TIMES; k++) begin
      offer(segment_word(0, 4 * (20 + 20 * k), 10 * k, 0), 0);
      if (k > 0)
        offer(segment_word(0, 4 * (21 + 20 * k), 10 * k - 1, 0), 0);
    end
    offer(segment_word(0, 4 * 150, 255, 1), 0);
    offer(end_word(), 0);
    drain(8000);

    // phi shifted past 0 and 1023, and landing exactly on them
    for (int window = 0; window < 4; window++) begin
      offer(start_word(8'(8'h20 + window)), 0);
      for (int i = 0; i < 6; i++) begin
        int drift_time;
        int shift;
        drift_time = $urandom_range(0, 255);
        shift = model.corrected_phi(0, segment_word(7, 512, drift_time, 1)) - 512;
        if (shift < 0)
          continue;
        case (i % 3)
          0: wire_phi = shift;
          1: wire_phi = shift - 1;
          default: wire_phi = shift + 1;
        endcase
        if (wire_phi >= 0 && wire_phi <= 1023)
          offer(segment_word(7, wire_phi, drift_time, 0), 0);
        wire_phi = 1023 - wire_phi;
        if (wire_phi >= 0 && wire_phi <= 1023)
          offer(segment_word(8, wire_phi, drift_time, 1), 0);
      end
      offer(end_word(), 0);
    end
    drain(10000);

    // random windows on the same tables, heavy on the edges
    for (int window = 0; window < 6; window++) begin
      offer(start_word(8'(8'h30 + window)), 0);
      for (int i = 0; i < 24; i++) begin
        case ($urandom_range(0, 3))
          0: wire_phi = $urandom_range(0, 12);
          1: wire_phi = $urandom_range(1011, 1023);
          default: wire_phi = $urandom_range(0, 1023);
        endcase
        offer(segment_word($urandom_range(0, 8), wire_phi, $urandom_range(0, 255), 1'($urandom)), 0);
      end
      offer(end_word(), 0);
    end
    drain(20000);
    check_counters("votes");
    require(windows_completed >= 19, "vote windows checked");
  endtask

  task automatic set_peak_tables();
    for (int k = 0; k < EVENT_TIMES; k++) begin
      model.event_time[k] = 8'(50 * k);
      model.threshold[k] = '0;
    end
    for (int i = 0; i < DRIFT_ENTRIES; i++)
      model.drift_table[i] = '0;
    for (int s = 0; s < SUPERLAYERS; s++) begin
      model.scale[s] = 8'($urandom);
      for (int c = 0; c < CURVATURE_BINS; c++)
        model.offset[s][c] = 8'sd127;
    end
    model.offset[0][0] = 8'sd0;
    model.offset[0][15] = 8'sd0;
    model.offset[1][5] = 8'sd0;
    model.offset[2][5] = 8'sd1;
    model.offset[2][6] = 8'sd0;
    model.offset[3][6] = 8'sd0;
    model.offset[3][7] = 8'sd0;
    model.offset[3][8] = 8'sd0;
    model.offset[4][10] = 8'sd0;
    model.offset[5][10] = -8'sd1;
    model.offset[5][11] = -8'sd1;
    model.offset[6][2] = 8'sd1;
    model.offset[6][3] = 8'sd0;
    model.offset[6][4] = -8'sd1;
    model.offset[7][12] = -8'sd128;
    model.offset[7][13] = 8'sd0;
    for (int c = 0; c < CURVATURE_BINS; c++)
      model.offset[8][c] = 8'sd0;
  endtask

  // p selects the phi bin, planes from 0 to last vote
  function automatic logic [31:0] peak_segment(int superlayer, int p, int last_plane);
    return segment_word(superlayer, 4 * p + $urandom_range(0, 3), 50 * last_plane + $urandom_range(0, 49), 1'($urandom));
  endfunction

  task automatic peak_windows(logic [7:0] tag);
    int count;

    // plateaus in c, in p and on a diagonal
    offer(start_word(tag), 0);
    repeat (3)
      offer(peak_segment(3, 40, 0), 0);
    offer(end_word(), 0);
    offer(start_word(tag + 8'd1), 0);
    repeat (2) begin
      offer(peak_segment(1, 50, 0), 0);
      offer(peak_segment(1, 51, 0), 0);
    end
    offer(peak_segment(6, 60, 1), 0);
    offer(end_word(), 0);

    // ties across planes, then across p and c
    offer(start_word(tag + 8'd2), 0);
    offer(peak_segment(4, 70, EVENT_TIMES - 1), 0);
    offer(peak_segment(4, 71, EVENT_TIMES - 1), 0);
    offer(end_word(), 0);
    offer(start_word(tag + 8'd3), 0);
    offer(peak_segment(1, 20, 0), 0);
    offer(peak_segment(4, 10, 0), 0);
    offer(peak_segment(0, 30, 0), 0);
    offer(peak_segment(5, 30, 0), 0);
    offer(end_word(), 0);

    // counts around the thresholds
    offer(start_word(tag + 8'd4), 0);
    for (int k = 0; k < EVENT_TIMES; k++) begin
      count = int'(model.threshold[k]) + (k % 2);
      for (int i = 0; i < count; i++)
        offer(peak_segment(4, 30 + 10 * k, k), 0);
      for (int i = 0; i <= count; i++)
        offer(peak_segment(1, 80 + 10 * k, k), 0);
    end
    offer(end_word(), 0);

    // plane edges
    offer(start_word(tag + 8'd5), 0);
    offer(peak_segment(0, 0, EVENT_TIMES - 1), 0);
    offer(peak_segment(7, 127, EVENT_TIMES - 1), 0);
    offer(peak_segment(7, 0, 0), 0);
    offer(peak_segment(8, 255, 0), 0);
    offer(end_word(), 0);

    // one peak, then none
    offer(start_word(tag + 8'd6), 0);
    offer(peak_segment(4, 100, 0), 0);
    offer(end_word(), 0);
    offer(start_word(tag + 8'd7), 0);
    offer(end_word(), 0);
    drain(20000);

    // crowded neighborhoods full of ties and plateaus
    for (int window = 0; window < 3; window++) begin
      offer(start_word(tag + 8'd8 + 8'(window)), 0);
      for (int i = 0; i < 30; i++)
        offer(peak_segment($urandom_range(0, 8), $urandom_range(60, 64), $urandom_range(0, EVENT_TIMES - 1)), 0);
      offer(end_word(), 0);
    end
    drain(20000);

    // high counts at p = 255, then a lower peak at p = 0 in the next scan
    offer(start_word(tag + 8'd11), 0);
    repeat (6)
      offer(peak_segment(8, 255, EVENT_TIMES - 1), 0);
    offer(end_word(), 0);
    offer(start_word(tag + 8'd12), 0);
    repeat (3)
      offer(peak_segment(4, 0, EVENT_TIMES - 1), 0);
    offer(end_word(), 0);
    drain(5000);
  endtask

  task automatic test_peaks();
    power_on_reset();
    wait_idle();
    set_peak_tables();
    program_tables();
    set_enable(1'b1);
    ready_mode = READY_ALWAYS;
    peak_windows(8'h40);

    // model spot check on a plateau in p
    offer(start_word(8'h60), 0);
    repeat (2)
      offer(peak_segment(1, 50, 0), 0);
    repeat (2)
      offer(peak_segment(1, 51, 0), 0);
    offer(end_word(), 0);
    drain(4000);
    if (model.words[0] != candidate_word(8'h60, 1, 0, 0, 5, 50, 2) || model.words[1][23])
      fail("model: plateau in p");

    set_enable(1'b0);
    wait_idle();
    for (int k = 0; k < EVENT_TIMES; k++)
      model.threshold[k] = 4'((k == 2) ? 15 : 2 + k);
    for (int k = 0; k < EVENT_TIMES; k++)
      write_register(8'(ADDRESS_THRESHOLD + k), {28'd0, model.threshold[k]});
    set_enable(1'b1);
    peak_windows(8'h80);
    check_counters("peaks");
    require(windows_completed >= 20, "peak windows checked");
  endtask

  // one curvature bin per pair of bins, isolated so that every voted bin is a peak
  function automatic int sorter_bin(int pair);
    return 2 * pair + ((pair >= 4) ? 1 : 0);
  endfunction

  task automatic set_sorter_tables();
    for (int k = 0; k < EVENT_TIMES; k++) begin
      model.event_time[k] = 8'(50 * k);
      model.threshold[k] = '0;
    end
    for (int i = 0; i < DRIFT_ENTRIES; i++)
      model.drift_table[i] = '0;
    for (int s = 0; s < SUPERLAYERS; s++) begin
      model.scale[s] = 8'($urandom);
      for (int c = 0; c < CURVATURE_BINS; c++)
        model.offset[s][c] = 8'sd127;
    end
    for (int pair = 0; pair < 8; pair++) begin
      model.offset[pair][sorter_bin(pair)] = 8'sd0;
      model.offset[8][sorter_bin(pair)] = 8'sd0;
    end
  endtask

  // up to eight peaks in one column, counts nested over the planes from first_live up
  task automatic sorter_window(logic [7:0] tag, int first_live);
    int segments;
    int phi_bin;
    int second_bin;
    int superlayer;
    bit two_columns;

    phi_bin = $urandom_range(1, 100);
    second_bin = phi_bin + $urandom_range(2, 20);
    two_columns = $urandom_range(0, 3) == 0;
    segments = 0;
    offer(start_word(tag), 0);

    // superlayer 8 votes in every pair, superlayer s < 8 in pair s alone
    for (int pair = -1; pair < 8; pair++) begin
      superlayer = (pair < 0) ? 8 : pair;
      repeat ((pair < 0) ? $urandom_range(0, 3) : $urandom_range(0, 4)) begin
        if (segments < WINDOW_SEGMENTS)
          offer(peak_segment(superlayer, (two_columns && $urandom_range(0, 2) == 0) ? second_bin : phi_bin, $urandom_range(first_live, EVENT_TIMES - 1)), 0);
        segments++;
      end
    end
    offer(end_word(), 0);
  endtask

  // rounds with one plane live, then the planes of each first merge, then all
  task automatic test_sorter();
    int rounds;
    int first_live;
    int last_live;
    int windows;

    power_on_reset();
    wait_idle();
    set_sorter_tables();
    program_tables();
    ready_mode = READY_ALWAYS;
    rounds = EVENT_TIMES + (EVENT_TIMES + 1) / 2 + 1;
    windows = 0;
    for (int round = 0; round < rounds; round++) begin
      if (round < EVENT_TIMES) begin
        first_live = round;
        last_live = round;
      end else if (round < rounds - 1) begin
        first_live = 2 * (round - EVENT_TIMES);
        last_live = first_live + 1;
      end else begin
        first_live = 0;
        last_live = EVENT_TIMES - 1;
      end
      for (int k = 0; k < EVENT_TIMES; k++)
        write_register(8'(ADDRESS_THRESHOLD + k), (k >= first_live && k <= last_live) ? $urandom_range(0, 1) : 15);
      set_enable(1'b1);
      for (int window = 0; window < 8; window++) begin
        sorter_window(8'(windows), first_live);
        windows++;
      end
      drain(20000);
      set_enable(1'b0);
      wait_idle();
    end
    check_counters("sorter");
    require(windows_completed >= 8 * rounds, "sorter windows checked");
  endtask

  task automatic test_markers();
    start_traffic(TABLES_REALISTIC);
    ready_mode = READY_STALL_EACH;

    // words out of window order
    offer(random_segment(), 0);
    offer(end_word(), 2);
    offer({KIND_RESERVED, 30'($urandom)}, 0);
    offer(segment_word(12, 100, 100, 0), 0);

    // errors inside a window
    offer(start_word(8'ha0), 0);
    for (int i = 0; i < 5; i++)
      offer(random_segment(), 0);
    offer(start_word(8'h55), 0);
    offer({KIND_RESERVED, 30'($urandom)}, 0);
    offer(segment_word(9, 100, 100, 0), 0);
    offer(segment_word(15, 100, 100, 1), 0);
    for (int i = 0; i < 5; i++)
      offer(random_segment(), 0);
    offer(end_word(), 0);
    offer(end_word(), 0);

    // empty windows back to back
    offer(start_word(8'ha1), 0);
    offer(end_word(), 0);
    offer(start_word(8'ha2), 0);
    offer(end_word(), 0);

    // more than 32 segments
    queue_track_window(8'ha3, 40, 3, 10, 0, 0);
    queue_track_window(8'ha4, 33, 2, 10, 3, 0);
    queue_track_window(8'ha5, 32, 2, 10, 0, 0);

    // invalid superlayers counted within 32 valid ones
    offer(start_word(8'ha6), 0);
    for (int i = 0; i < 36; i++)
      offer((i % 6 == 2) ? segment_word(10, 5, 5, 0) : random_segment(), 0);
    offer(end_word(), 0);

    // only errors
    offer(start_word(8'ha7), 0);
    offer({KIND_RESERVED, 30'($urandom)}, 0);
    offer(segment_word(13, 1, 1, 1), 0);
    offer(start_word(8'ha8), 0);
    offer(end_word(), 0);
    drain(30000);
    check_counters("markers");

    // long stall on every word
    clear_counters();
    check_counters("after clear");
    queue_track_window(8'hb0, 12, 2, 0, 0, 0);
    ready_mode = READY_LOW;
    while (window_queue.size() == 0)
      @(posedge clk);
    repeat (600) @(posedge clk);
    ready_mode = READY_STALL_EACH;
    offer(end_word(), 0);
    offer(segment_word(3, 3, 3, 0), 0);
    queue_track_window(8'hb1, 20, 2, 10, 0, 3);
    drain(20000);
    check_counters("after stalls");
    require(windows_completed >= 10, "marker windows checked");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] expected;
    int refused;

    power_on_reset();
    wait_idle();
    expect_register(ADDRESS_STATUS, status_word(1, 0, 0), "status after reset");
    expect_register(ADDRESS_CONTROL, 32'd0, "control after reset");

    // every address written, then read back, with reg_req often held after reg_ack
    linger_percent = 30;
    for (int address = 0; address < 256; address++)
      write_register(8'(address), (address == ADDRESS_CONTROL) ? 32'd0 : $urandom);
    for (int address = 0; address < 256; address++)
      if (model.table_address(8'(address)))
        write_register(8'(address), $urandom);
    for (int address = 0; address < 256; address++) begin
      if (address == ADDRESS_STATUS)
        expected = status_word(1, 0, 0);
      else if (model.table_address(8'(address)))
        expected = model.read_table(8'(address));
      else
        expected = 32'd0;
      expect_register(8'(address), expected, "register map");
    end
    linger_percent = 0;

    // enable and STATUS
    set_enable(1'b1);
    expect_register(ADDRESS_CONTROL, 32'd1, "control");
    expect_register(ADDRESS_STATUS, status_word(0, 0, 0), "status enabled");

    // table writes refused while enabled, and counted
    refused = 0;
    for (int i = 0; i < 6; i++) begin
      int address;
      do
        address = $urandom_range(8, 255);
      while (!model.table_address(8'(address)));
      write_register(8'(address), $urandom);
      refused++;
    end
    verify_tables("after refused writes");
    if (model.refused_writes != refused)
      fail("bench: refused writes not followed");
    expect_register(ADDRESS_REFUSED_WRITES, 32'(refused), "refused writes");
    write_register(ADDRESS_REFUSED_WRITES, 32'd0);
    expect_register(ADDRESS_REFUSED_WRITES, 32'd0, "refused writes cleared");

    // reg_req held high after reg_ack, so the refused write must count once
    linger_next = 8;
    write_register(8'(ADDRESS_OFFSET + 8), $urandom);
    expect_register(ADDRESS_REFUSED_WRITES, 32'd1, "refused write with reg_req held");
    write_register(ADDRESS_REFUSED_WRITES, 32'd0);

    // window open, then words held back
    ready_mode = READY_LOW;
    offer(start_word(8'hc0), 0);
    offer(segment_word(2, 300, 90, 1), 0);
    while (!model.window_open)
      @(posedge clk);
    repeat (40) @(posedge clk);
    expect_register(ADDRESS_STATUS, status_word(0, 1, 0), "status window open");
    write_register(8'(ADDRESS_THRESHOLD + 1), 32'h5);
    write_register(8'h83, $urandom);
    expect_register(ADDRESS_REFUSED_WRITES, 32'd2, "refused in window");
    if (model.refused_writes != 2)
      fail("bench: refused writes not followed");
    offer(end_word(), 0);
    while (window_queue.size() == 0)
      @(posedge clk);
    repeat (400) @(posedge clk);
    expect_register(ADDRESS_STATUS, status_word(0, 0, 1), "status words held");
    write_register(8'h41, $urandom);
    expect_register(ADDRESS_REFUSED_WRITES, 32'd3, "refused while sending");
    ready_mode = READY_ALWAYS;
    drain(2000);
    verify_tables("after window");

    // counters cleared by any write
    offer(end_word(), 0);
    offer({KIND_RESERVED, 30'd0}, 0);
    drain(200);
    check_counters("prior clear");
    clear_counters();
    check_counters("after clear");

    // enable cleared under sustained traffic, tables reloaded at idle
    ready_mode = READY_RANDOM;
    for (int window = 0; window < 6; window++)
      queue_track_window(8'(8'hd0 + window), WINDOW_SEGMENTS, 3, 10, 0, 0);
    while (windows_closed == 0)
      @(posedge clk);
    repeat ($urandom_range(0, 200)) @(posedge clk);
    set_enable(1'b0);
    wait_idle();
    if (offer_queue.size() == 0)
      fail("bench: traffic ran out prior idle");
    repeat (100) @(posedge clk);
    if (model.window_open || window_queue.size() > 0)
      fail("window accepted while disabled and idle");
    randomize_tables(TABLES_REALISTIC);
    program_tables();
    verify_tables("reloaded");
    set_enable(1'b1);
    drain(40000);

    // enable cleared right after a start marker
    ready_mode = READY_LOW;
    queue_track_window(8'he0, 10, 2, 10, 0, 0);
    queue_track_window(8'he1, 4, 2, 10, 0, 0);
    while (!model.window_open)
      @(posedge clk);
    set_enable(1'b0);
    for (int i = 0; i < 4; i++) begin
      read_register(ADDRESS_STATUS, data);
      if (data[0])
        fail("idle prior the open window sent its words");
    end
    ready_mode = READY_ALWAYS;
    wait_idle();
    if (windows_completed == 0 || offer_queue.size() == 0)
      fail("bench: the disabled window did not complete alone");
    repeat (50) @(posedge clk);
    if (model.window_open)
      fail("a start marker was accepted long after enable was cleared");
    set_enable(1'b1);
    drain(10000);
    check_counters("registers");
    require(windows_completed >= 9, "register windows checked");
  endtask

  // STATUS reads that land while the last votes of a window drain
  task automatic poll_status();
    logic [31:0] status;
    int served;
    served = 0;
    while (status_polling) begin
      @(posedge clk);
      if (closing_segments == served)
        continue;
      served = closing_segments;
      repeat (4 + served % 8) @(posedge clk);
      read_register(ADDRESS_STATUS, status);
      status_reads++;
      if (status[0] || status[2] || status[18:16] != 3'(EVENT_TIMES))
        fail($sformatf("STATUS %08h while windows run", status));
    end
  endtask

  task automatic test_latency();
    int segments;
    start_traffic(TABLES_REALISTIC);
    check_latency = 1;
    vary_refused = 1;
    ready_mode = READY_ALWAYS;
    status_polling = 1;
    fork
      poll_status();
    join_none

    // bursts of 2 to 4 at the end of a sparse window
    for (int window = 0; window < 6; window++) begin
      int burst;
      logic [31:0] word;
      segments = $urandom_range(4, 20);
      burst = $urandom_range(2, 4);
      offer(start_word(8'(window)), 0);
      for (int i = 0; i < segments; i++) begin
        if (!track_segment(0, 8, 128, word))
          word = random_segment();
        offer(word, (i < segments - burst) ? $urandom_range(9, 30) : 0);
      end
      offer(end_word(), 0);
    end

    // short windows back to back
    for (int window = 0; window < 10; window++)
      queue_track_window(8'(8'h20 + window), $urandom_range(1, 3), 1, 0, 0, 0);

    // full windows back to back
    for (int window = 0; window < 2; window++)
      queue_track_window(8'(8'h40 + window), WINDOW_SEGMENTS, 4, 10, 0, 0);
    drain(40000);
    status_polling = 0;
    repeat (40) @(posedge reg_clk);
    $display("latency: longest %0d cycles over %0d windows, %0d STATUS reads at window ends", max_latency, latency_windows, status_reads);
    require(latency_windows >= 18, "latencies measured");
    require(status_reads >= 12, "STATUS reads at window ends");
    check_counters("latency");
  endtask

  // first access in the first cycle after a core reset: enable, with segments already offered
  task automatic core_reset_and_enable(realtime length);
    realtime released;
    pulse_core_reset(length);
    released = $realtime;
    set_enable(1'b1);
    if ($realtime - released < real'(RELEASE_QUIET_CYCLES) * clock_period)
      fail("register access completed during the initial clear");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit completed;

    // from a random state, both resets at their minimum length
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    ready_mode = READY_RANDOM;
    #($urandom_range(100, 900) + 0.31);
    fork
      pulse_core_reset(4.0 * clock_period);
      pulse_register_reset(4.0 * REGISTER_PERIOD);
    join
    abort_register = 0;
    read_register(ADDRESS_STATUS, data);
    if (data !== status_word(1, 0, 0))
      fail($sformatf("STATUS %08h after reset", data));
    randomize_tables(TABLES_REALISTIC);
    idle_expected = 1;
    program_tables();
    set_enable(1'b1);

    // core reset alone mid-traffic, words already offered when it ends
    for (int round = 0; round < 3; round++) begin
      for (int window = 0; window < 3; window++)
        queue_track_window(8'($urandom), $urandom_range(5, 32), 2, 10, 0, 2);
      #($urandom_range(500, 4000) + 0.1 * $urandom_range(1, 99));
      core_reset_and_enable(4.0 * clock_period + 0.1 * (round % 3) * clock_period);
      drain(30000);
    end
    check_counters("after core resets");
    verify_tables("kept through rst_n");

    // a word taken at edge 2 of rst_n, first with no window open, then inside one
    for (int round = 0; round < 2; round++) begin
      queue_track_window(8'($urandom), 6, 1, 0, 0, 0);
      drain(5000);
      if (round == 1) begin
        offer(start_word(8'h78), 0);
        while (!model.window_open)
          @(posedge clk);
      end
      offer_hold = 1;
      offer((round == 0) ? start_word(8'h77) : random_segment(), 0);
      do begin
        @(posedge clk);
        #(0.1 * clock_period);
      end while (!seg_ready);
      #(0.3 * clock_period);
      rst_n = 1'b0;
      offer_hold = 0;
      #(4.0 * clock_period);
      rst_n = 1'b1;
      if (words_accepted == 0 || offer_active || offer_queue.size() > 0)
        fail("bench: the word at edge 2 was not taken");
      set_enable(1'b1);
      queue_track_window(8'(8'h79 + round), 8, 1, 0, 0, 0);
      drain(5000);
      check_counters("after a word at edge 2");
    end

    // a candidate word taken at edge 2 of rst_n
    ready_mode = READY_LOW;
    queue_track_window(8'h7c, 3, 1, 0, 0, 0);
    while (window_queue.size() == 0)
      @(posedge clk);
    do begin
      @(posedge clk);
      #(0.1 * clock_period);
    end while (!cand_valid);
    #(0.3 * clock_period);
    rst_n = 1'b0;
    ready_mode = READY_ALWAYS;
    #(4.0 * clock_period);
    rst_n = 1'b1;
    if (window_queue.size() > 0)
      fail("bench: candidate window not flushed by rst_n");
    set_enable(1'b1);
    queue_track_window(8'h7d, 5, 1, 0, 0, 0);
    drain(5000);

    // register reset alone, mid-traffic and during an access
    ready_mode = READY_RANDOM;
    for (int round = 0; round < 3; round++) begin
      queue_track_window(8'($urandom), 20, 2, 10, 0, 1);
      #($urandom_range(200, 2000) + 0.7);
      fork
        register_access(1'b0, 8'(ADDRESS_OFFSET + round), '0, data, completed);
        begin
          #($urandom_range(1, 300) + 0.37);
          pulse_register_reset(4.0 * REGISTER_PERIOD);
        end
      join
      abort_register = 0;
      if (completed && data !== model.read_table(8'(ADDRESS_OFFSET + round)))
        fail("read across reg_rst_n returned wrong data");
      expect_register(8'(ADDRESS_OFFSET + round), model.read_table(8'(ADDRESS_OFFSET + round)), "first access after reg_rst_n");
      drain(30000);
    end

    // both together mid-traffic, and a long core reset
    for (int round = 0; round < 2; round++) begin
      queue_track_window(8'($urandom), 20, 2, 10, 0, 1);
      #($urandom_range(200, 3000) + 0.53);
      fork
        pulse_core_reset((round == 0 ? 4.0 : 37.0) * clock_period);
        pulse_register_reset(4.0 * REGISTER_PERIOD);
      join
      abort_register = 0;
      set_enable(1'b1);
      drain(30000);
    end
    verify_tables("kept through both resets");
    check_counters("after resets");
    require(windows_completed >= 10, "windows around resets checked");
  endtask

  task automatic test_reset_write();
    logic [7:0] rows [$];
    logic [7:0] row;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] unused;
    logic [31:0] raw;
    bit completed;
    realtime start;
    int span;
    int experiment;

    power_on_reset();
    wait_idle();
    randomize_tables(TABLES_WIDE);
    program_tables();
    for (int address = 0; address < 256; address++)
      if (model.table_address(8'(address)))
        rows.push_back(8'(address));

    // length of one write in clk cycles
    start = $realtime;
    write_register(rows[0], model.read_table(rows[0]));
    span = int'(($realtime - start) / clock_period) + 2;
    $display("a register write spans %0d clk cycles", span);

    experiment = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset <= span; offset++) begin
        row = rows[experiment % rows.size()];
        experiment++;
        old_value = model.read_table(row);
        raw = $urandom;
        model.write_table(row, raw);
        new_value = model.read_table(row);
        model.write_table(row, old_value);
        fork
          register_access(1'b1, row, raw, unused, completed);
          begin
            @(posedge reg_clk);
            #(REGISTER_DRIVE_DELAY + real'(offset) * clock_period + 0.1 * $urandom_range(1, 9) * clock_period);
            if (kind == 0)
              pulse_core_reset(4.0 * clock_period);
            else
              pulse_register_reset(4.0 * REGISTER_PERIOD);
          end
        join
        abort_register = 0;
        if (kind == 0 && !completed)
          fail($sformatf("write to %02h across rst_n did not complete", row));

        read_register(row, data);
        if (data === old_value || data === new_value) begin
          model.write_table(row, data);
          table_shadow[row] = data;
        end else
          fail($sformatf("row %02h holds %08h after a reset in cycle %0d of its write, old %08h, new %08h", row, data, offset, old_value, new_value));
        if (experiment % 16 == 0)
          verify_tables("during reset sweep");
      end
    verify_tables("after reset sweep");
    expect_register(ADDRESS_CONTROL, 32'd0, "control after resets");
    require(experiment >= 40, "reset experiments");
  endtask

  // lands the next reset inside a cycle in which a handshake output is high
  task automatic wait_for_handshake(int target, bit register_clock);
    int waited;
    waited = 0;
    if (target == 0)
      return;
    do begin
      if (register_clock) begin
        @(posedge reg_clk);
        #(real'($urandom_range(2, 48)));
      end else begin
        // the odd fraction keeps the reset off both clock edges
        @(posedge clk);
        #((real'($urandom_range(5, 95)) + 0.37) / 100.0 * clock_period);
      end
      waited++;
    end while (waited < (register_clock ? 20 : 2000) && !(register_clock ? reg_ack : (target == 1 ? cand_valid : seg_ready)));
  endtask

  task automatic test_reset_phase();
    logic [31:0] data;
    logic [7:0] address;
    bit completed;
    int kind;

    start_traffic(TABLES_REALISTIC);
    ready_mode = READY_RANDOM;
    for (int window = 0; window < 14; window++)
      queue_track_window(8'($urandom), $urandom_range(0, 32), 3, 15, $urandom_range(0, 3), 2);

    for (int round = 0; round < 12; round++) begin
      address = 8'(ADDRESS_DRIFT + $urandom_range(0, 15));
      kind = round % 3;
      fork
        register_access(1'b0, address, '0, data, completed);
        begin
          #($urandom_range(0, 600) + real'($urandom_range(1, 999)) / 1000.0);
          wait_for_handshake((kind == 1) ? 1 : (round / 3) % 3, kind == 1);
          case (kind)
            0: pulse_core_reset(4.0 * clock_period + real'($urandom_range(0, 2000)) / 100.0);
            1: pulse_register_reset(4.0 * REGISTER_PERIOD + real'($urandom_range(0, 2000)) / 100.0);
            default:
              fork
                pulse_core_reset(4.0 * clock_period + real'($urandom_range(0, 2000)) / 100.0);
                begin
                  #(real'($urandom_range(0, 3000)) / 100.0);
                  pulse_register_reset(4.0 * REGISTER_PERIOD + real'($urandom_range(0, 2000)) / 100.0);
                end
              join
          endcase
        end
      join
      abort_register = 0;
      if (completed && data !== model.read_table(address))
        fail($sformatf("read of %02h across a reset returned %08h", address, data));
      if (kind != 1)
        set_enable(1'b1);
      for (int i = 0; i < 6; i++) begin
        address = 8'(ADDRESS_OFFSET + $urandom_range(0, 35));
        expect_register(address, model.read_table(address), "under traffic");
      end
      #($urandom_range(300, 3000) + 0.29);
    end
    set_enable(1'b1);
    drain(60000);
    check_counters("after reset phases");
    $display("reset phases: %0d words accepted, %0d candidate words received, %0d windows completed, %0d flushed", words_accepted, words_received, windows_completed, windows_flushed);
    require(windows_completed >= 5, "windows around resets checked");
  endtask

  initial begin
    int watchdog_cycles;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    watchdog_cycles = 400000;
    #(real'(watchdog_cycles) * 12.8);
    $display("ERROR watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    errors = 0;
    cycle = 0;
    last_clock_edge = 0.0;
    last_register_edge = 0.0;
    core_reset_edges = 0;
    release_quiet = 0;
    core_checks = 0;
    core_release_cycle = 0;
    core_down_time = 0.0;
    core_up_time = 1.0e12;
    register_reset_edges = 0;
    register_checks = 0;
    previous_reg_ack = 0;
    offer_active = 0;
    offer_hold = 0;
    vary_refused = 0;
    accepted_now = 0;
    previous_segment_accept = -100;
    voting_older = -100;
    voting_newer = -100;
    window_dense = 0;
    window_voting = 0;
    window_first_segment = 0;
    window_last_segment = 0;
    windows_closed = 0;
    words_accepted = 0;
    segments_voted = 0;
    check_latency = 0;
    ready_mode = READY_ALWAYS;
    ready_hold = 0;
    transfer_now = 0;
    previous_valid = 0;
    previous_ready = 0;
    previous_data = '0;
    last_ready_low_cycle = 0;
    words_received = 0;
    windows_completed = 0;
    windows_flushed = 0;
    max_latency = 0;
    latency_windows = 0;
    max_interval = 0.0;
    interval_windows = 0;
    abort_register = 0;
    idle_expected = 0;
    linger_next = 0;
    linger_percent = 0;
    register_high_edges = 0;
    previous_reg_rdata = '0;
    reset_change_time = 0.0;
    closing_segments = 0;
    status_polling = 0;
    status_reads = 0;
    register_ack_edges_max = 0;
    timed_transfers = 0;
    core_edge_two_time = 1.0e12;
    for (int address = 0; address < 256; address++) begin
      table_known[address] = 0;
      table_shadow[address] = '0;
    end

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    seg_valid = 1'b0;
    seg_data = '0;
    cand_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    scan_noise = 32'h2545f491 ^ 32'(seed);
    model = new(EVENT_TIMES);
    $display("test %s, seed %0d, clk period %0.2f ns, %0d event times", test_name, seed, clock_period, EVENT_TIMES);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "votes": test_votes();
      "peaks": test_peaks();
      "sorter": test_sorter();
      "markers": test_markers();
      "registers": test_registers();
      "latency": test_latency();
      "resets": test_resets();
      "reset_write": test_reset_write();
      "reset_phase": test_reset_phase();
      default: fail({"unknown test ", test_name});
    endcase

    $display("%0d words accepted, %0d segments voted, %0d windows closed, %0d completed, %0d candidate words", words_accepted, segments_voted, windows_closed, windows_completed, words_received);
    $display("%0d register transfers timed, reg_ack at most %0d edges after the request was taken", timed_transfers, register_ack_edges_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
