// Self-checking testbench of trk_top

`timescale 1ns/1ps

module trk_top_tb;

  // register map
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CTRL         = 8'h01;
  localparam logic [7:0] REG_STATUS       = 8'h02;
  localparam logic [7:0] REG_LOCK_THRESH  = 8'h03;
  localparam logic [7:0] REG_MEAS_DROPS   = 8'h04;
  localparam logic [7:0] REG_LOOP_LAST    = 8'h05;
  localparam logic [7:0] REG_LOOP_WORST   = 8'h06;
  localparam logic [7:0] REG_REPLAY_WORST = 8'h07;
  localparam logic [7:0] REG_LOCK_LO      = 8'h08;
  localparam logic [7:0] REG_LOCK_HI      = 8'h09;
  localparam logic [7:0] REG_HO_COUNT     = 8'h0A;
  localparam logic [7:0] REG_RAW_CTRL     = 8'h10;
  localparam logic [7:0] REG_RAW_DATA_LO  = 8'h11;
  localparam logic [7:0] REG_RAW_DATA_HI  = 8'h12;
  localparam logic [7:0] REG_RAW_GO       = 8'h13;
  localparam logic [7:0] REG_SAT_ADDR     = 8'h14;
  localparam logic [7:0] REG_SAT_DATA_LO  = 8'h15;
  localparam logic [7:0] REG_SAT_DATA_HI  = 8'h16;
  localparam logic [7:0] REG_SAT_CMD      = 8'h17;

  localparam logic [31:0] ID_VALUE           = 32'h54524B01;
  localparam logic [31:0] LOCK_THRESH_RESET  = 32'h00004000;
  localparam logic [31:0] STATUS_RUN         = 32'h001;
  localparam logic [31:0] STATUS_READY       = 32'h002;
  localparam logic [31:0] STATUS_HO_BUSY     = 32'h004;
  localparam logic [31:0] STATUS_RAW_BUSY    = 32'h008;
  localparam logic [31:0] STATUS_MISALIGN    = 32'h100;

  // block schedule and limits
  localparam int BLOCK_SAMPLES     = 4096;
  localparam int BLOCK_CYCLES      = 3 * BLOCK_SAMPLES;
  localparam int QUIET_SAMPLE      = 3400;
  localparam int AIDING_LIMIT      = 56;
  localparam int REPLAY_LIMIT      = 12288;
  localparam int REPLAY_MIN        = 16 * 512 + 48;
  localparam int QUEUE_DEPTH       = 256;
  localparam int READY_MIN_CYCLES  = 256;
  localparam int READY_MAX_CYCLES  = 305;
  localparam int HANDOVER_TIMEOUT  = 24000;

  // meas_ready policies of the receiver
  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  // case storage
  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_OPS     = 1024;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_BLOCKS  = 256;

  // ---------------------------------------------------------------------------
  // clocks and resets

  real  clk_period_ns  = 8.5747;
  real  reg_period_ns  = 40.0;
  real  reg_offset_ns  = 13.37;
  real  reg_stretch_ns = 0.0;

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.5747;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // A stretched low phase moves reg_clk against clk; the period never shortens
  initial begin
    #(reg_offset_ns);
    forever begin
      reg_clk = 1'b1;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
      #(reg_period_ns / 2.0 + reg_stretch_ns);
      reg_stretch_ns = 0.0;
    end
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // rising edges of clk, to place reg_clk edges against them
  realtime clk_rise_time = 0;
  realtime clk_rise_period = 0;

  always @(posedge clk) begin
    if (clk_rise_time > 0) clk_rise_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  // Stretch that moves a reg_clk rising edge, due at a given time, to a given offset after a clk rising edge
  function automatic real stretch_to_phase(realtime due, real offset_ns);
    real since = due - clk_rise_time;
    real stretch = offset_ns - (since - clk_rise_period * $floor(since / clk_rise_period));
    return stretch < 0.0 ? stretch + clk_rise_period : stretch;
  endfunction

  // ---------------------------------------------------------------------------
  // design

  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [4:0]  scan_in   = '0;
  logic [4:0]  scan_out;
  logic        ho_valid  = 1'b0;
  logic        ho_ready;
  logic [63:0] ho_data   = '0;
  logic [3:0]  smp_valid = '0;
  logic [7:0]  smp_data [4];
  logic        meas_valid;
  logic        meas_ready;
  logic [47:0] meas_data;

  initial foreach (smp_data[b]) smp_data[b] = '0;

  trk_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ho_valid   (ho_valid),
    .ho_ready   (ho_ready),
    .ho_data    (ho_data),
    .smp1_valid (smp_valid[0]),
    .smp1_data  (smp_data[0]),
    .smp2_valid (smp_valid[1]),
    .smp2_data  (smp_data[1]),
    .smp3_valid (smp_valid[2]),
    .smp3_data  (smp_data[2]),
    .smp4_valid (smp_valid[3]),
    .smp4_data  (smp_data[3]),
    .meas_valid (meas_valid),
    .meas_ready (meas_ready),
    .meas_data  (meas_data)
  );

  trk_top_reg_host u_host (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  trk_top_meas_sink u_sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .meas_valid (meas_valid),
    .meas_data  (meas_data),
    .meas_ready (meas_ready)
  );

  // ---------------------------------------------------------------------------
  // failures

  string       test_name;
  int unsigned bench_errors = 0;
  int unsigned max_errors = 5;

  function automatic void fail(string message);
    bench_errors++;
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
  endfunction

  function automatic int unsigned error_count();
    return bench_errors + u_host.errors + u_sink.errors;
  endfunction

  // Stop early, so that a broken design costs little simulation time
  always @(negedge clk) begin
    if (error_count() >= max_errors) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, error_count());
      $finish;
    end
  end

  // An acknowledge never rises while the clock domain is in reset
  int reg_ack_rises = 0;
  int acks_at_rst_fall = 0;

  always @(posedge reg_ack) begin
    reg_ack_rises++;
    if (cycle >= 4 && rst_n === 1'b0)
      fail("reg_ack rose while rst_n was asserted");
  end

  always @(negedge rst_n) acks_at_rst_fall = reg_ack_rises;

  // ---------------------------------------------------------------------------
  // record fields

  function automatic int rec_type(logic [47:0] r);  return int'(r[47:46]); endfunction
  function automatic int rec_sat(logic [47:0] r);   return int'(r[45:42]); endfunction
  function automatic int rec_block(logic [47:0] r); return int'(r[41:34]); endfunction
  function automatic int rec_band(logic [47:0] r);  return int'(r[33:32]); endfunction

  function automatic string rec_text(logic [47:0] r);
    return $sformatf("0x%012x (type %0d sat %0d block %0d band %0d value 0x%08x)",
                     r, rec_type(r), rec_sat(r), rec_block(r), rec_band(r) + 1, r[31:0]);
  endfunction

  function automatic int lowest_band(logic [3:0] bits);
    for (int b = 0; b < 4; b++)
      if (bits[b]) return b;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // test case

  string        case_name;
  logic [31:0]  case_config [0:3];
  logic [31:0]  case_smp    [0:MAX_SAMPLES-1];
  logic [127:0] case_ops    [0:MAX_OPS-1];
  logic [47:0]  case_meas   [0:MAX_RECORDS-1];
  int           num_samples = 0;
  int           num_ops = 0;
  int           num_meas = 0;
  bit           bit_exact = 1'b0;

  // operations
  localparam logic [31:0] OP_INIT     = 32'hFFFF_FFFF;
  localparam logic [7:0]  OP_REGISTER = 8'h01;
  localparam logic [7:0]  OP_HANDOVER = 8'h02;
  localparam logic [7:0]  OP_RUN      = 8'h03;

  int init_ops[$];
  int timed_ops[$];
  int case_handovers = 0;

  // Records of the expected list up to and including a block
  function automatic int expected_through(int last_block);
    int count = 0;
    while (count < num_meas && rec_block(case_meas[count]) <= last_block) count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // host-side knowledge of the satellite state and the handovers

  logic [31:0] sat_addr_shadow = '0;
  bit          run_shadow = 1'b0;
  logic [63:0] sat_data_shadow = '0;
  logic [63:0] sat_words [16][16];
  bit          sat_known [16][16];

  function automatic int band_family(int channel, int band);
    return sat_known[channel][8 + band] ? int'(sat_words[channel][8 + band][29:27]) : 0;
  endfunction

  function automatic logic [3:0] used_mask(int channel);
    logic [3:0] mask = '0;
    for (int b = 0; b < 4; b++)
      mask[b] = band_family(channel, b) != 0;
    return mask;
  endfunction

  // One process serves every register access, so that each call site stays small
  typedef struct {
    bit          we;
    logic [7:0]  addr;
    logic [31:0] wdata;
    int          id;
  } reg_request_t;

  reg_request_t reg_requests[$];
  logic [31:0]  reg_results [int];
  int           reg_next_id = 0;

  initial begin
    forever begin
      @(negedge reg_clk);
      while (reg_requests.size() != 0) begin
        reg_request_t request;
        logic [31:0]  rdata;
        bit           done;
        request = reg_requests.pop_front();
        u_host.access(request.we, request.addr, request.wdata, rdata, done);
        reg_results[request.id] = rdata;
      end
    end
  end

  // The access procedures live in a class, so that each call site stays one call
  class register_client;

    task automatic access(bit we, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
      reg_request_t request;
      request.we    = we;
      request.addr  = addr;
      request.wdata = wdata;
      request.id    = reg_next_id++;
      reg_requests.push_back(request);
      while (!reg_results.exists(request.id)) @(negedge reg_clk);
      rdata = reg_results[request.id];
      reg_results.delete(request.id);
    endtask

    // Every write the bench makes goes through here, so the shadows follow the design
    task automatic write(logic [7:0] addr, logic [31:0] data);
      logic [31:0] unused;
      access(1'b1, addr, data, unused);
      case (addr)
        REG_CTRL:        run_shadow = data[0];
        REG_SAT_ADDR:    sat_addr_shadow = data;
        REG_SAT_DATA_LO: sat_data_shadow[31:0] = data;
        REG_SAT_DATA_HI: sat_data_shadow[63:32] = data;
        REG_SAT_CMD:
          if (data[0]) begin
            sat_words[sat_addr_shadow[3:0]][sat_addr_shadow[7:4]] = sat_data_shadow;
            sat_known[sat_addr_shadow[3:0]][sat_addr_shadow[7:4]] = 1'b1;
          end
        default: ;
      endcase
    endtask

    task automatic read(logic [7:0] addr, output logic [31:0] data);
      access(1'b0, addr, '0, data);
    endtask

    task automatic expect_value(logic [7:0] addr, logic [31:0] expected, string what);
      logic [31:0] value;
      read(addr, value);
      if (value !== expected)
        fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", what, addr, value, expected));
    endtask

    // SAT_ADDR and SAT_DATA serve every access, so each sequence holds them to the end
    task automatic sat_read(int channel, int word, output logic [63:0] data);
      logic [31:0] low;
      logic [31:0] high;
      while (sat_lock) @(negedge clk);
      sat_lock = 1'b1;
      write(REG_SAT_ADDR, {24'h0, 4'(word), 4'(channel)});
      write(REG_SAT_CMD, 32'h0);
      read(REG_SAT_DATA_LO, low);
      read(REG_SAT_DATA_HI, high);
      data = {high, low};
      sat_lock = 1'b0;
    endtask

    task automatic sat_write(int channel, int word, logic [63:0] data);
      while (sat_lock) @(negedge clk);
      sat_lock = 1'b1;
      write(REG_SAT_ADDR, {24'h0, 4'(word), 4'(channel)});
      write(REG_SAT_DATA_LO, data[31:0]);
      write(REG_SAT_DATA_HI, data[63:32]);
      write(REG_SAT_CMD, 32'h1);
      sat_lock = 1'b0;
    endtask

    task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit_reads, string what);
      logic [31:0] status;
      for (int i = 0; i < limit_reads; i++) begin
        read(REG_STATUS, status);
        if ((status & mask) == value) return;
      end
      fail($sformatf("%s: STATUS stays 0x%08x", what, status));
    endtask

  endclass

  bit             sat_lock = 1'b0;
  register_client regs = new();

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    regs.write(addr, data);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    regs.read(addr, data);
  endtask

  task automatic expect_reg(logic [7:0] addr, logic [31:0] expected, string what);
    regs.expect_value(addr, expected, what);
  endtask

  task automatic sat_read(int channel, int word, output logic [63:0] data);
    regs.sat_read(channel, word, data);
  endtask

  task automatic sat_write(int channel, int word, logic [63:0] data);
    regs.sat_write(channel, word, data);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit_reads, string what);
    regs.wait_status(mask, value, limit_reads, what);
  endtask

  // Register operations of the case, run in their own thread during play
  typedef struct {
    logic [7:0]  addr;
    logic [31:0] data;
  } reg_op_t;

  reg_op_t reg_op_queue[$];
  int      reg_ops_pending = 0;

  initial begin
    reg_op_t op;
    forever begin
      @(negedge clk);
      while (reg_op_queue.size() != 0) begin
        op = reg_op_queue.pop_front();
        reg_write(op.addr, op.data);
        reg_ops_pending--;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // stimulus engine: samples and the handover link, driven at the falling edge of clk

  typedef struct {
    logic [63:0] word;
    int          channel;
    longint      present_cycle;
    int          present_sample;
    longint      take_cycle;
    longint      done_cycle;
    longint      run_cycles;
    bit          from_case;
  } handover_t;

  typedef struct {
    logic [63:0] word;
    int          at_sample;
    longint      at_cycle;
    bit          on_time;
    bit          from_case;
  } ho_request_t;

  bit          play_on = 1'b0;
  int          play_index = 0;
  int          play_end = 0;
  int          play_phase = 0;
  int          last_sample = -1;
  int          timed_op_next = 0;
  int          skew_band = -1;
  bit          ho_noise = 1'b0;
  int          timed_op_limit = 32'h7FFF_FFFF;

  logic [31:0] bus_now = '0;
  logic [31:0] bus_last = '0;
  logic        valid_now = 1'b0;
  logic        valid_last = 1'b0;

  ho_request_t ho_queue[$];
  handover_t   handovers[$];
  int          ho_link = -1;
  int          ho_busy = -1;
  bit          ho_take_pending = 1'b0;
  bit          ho_waiting_ready = 1'b0;
  int          ho_completed = 0;
  longint      rst_release_cycle = -1;

  int          poll_queue[$];

  // RUN changes of a case, made by the bench while the samples are held back
  logic [1:0]  run_changes[$];
  bit          run_hold = 1'b0;
  longint      run_change_cycles[$];

  // reads of STATUS and HO_COUNT while a handover is held
  localparam int HELD_POLL_CYCLES  = 1500;
  localparam int HELD_POLL_SETTLE  = 60;
  localparam int HELD_POLL_SAMPLES = 100;
  bit          held_poll_enable = 1'b0;
  int          held_polls = 0;

  event        sample_event;

  function automatic bit run_change_near();
    for (int i = timed_op_next; i < timed_ops.size(); i++)
      if (case_ops[timed_ops[i]][95:88] == OP_RUN)
        return case_ops[timed_ops[i]][127:96] < 32'(play_index + HELD_POLL_SAMPLES);
    return 1'b0;
  endfunction

  task automatic present_handover(ho_request_t request);
    handover_t h;
    h.word           = request.word;
    h.channel        = int'(request.word[3:0]);
    h.present_cycle  = cycle;
    h.present_sample = last_sample;
    h.take_cycle     = -1;
    h.done_cycle     = -1;
    h.run_cycles     = 0;
    h.from_case      = request.from_case;
    handovers.push_back(h);
    ho_link  = handovers.size() - 1;
    ho_valid = 1'b1;
    ho_data    = request.word;
  endtask

  always @(negedge clk) begin
    logic [127:0] op;
    ho_request_t  request;
    reg_op_t      reg_op;
    bit           due;

    // transfer at the last rising edge
    if (ho_take_pending && rst_n) begin
      handovers[ho_link].take_cycle = cycle;
      ho_busy          = ho_link;
      ho_valid         = 1'b0;
      ho_waiting_ready = 1'b1;
      if (ho_ready !== 1'b0)
        fail($sformatf("ho_ready still 1 in the cycle after the handover word for channel %0d was taken",
                       handovers[ho_busy].channel));
    end
    ho_take_pending = 1'b0;

    // ho_ready during and after rst_n; the first cycles let the reset act on a random start state
    if (!rst_n) begin
      if (cycle >= 4 && ho_ready !== 1'b0)
        fail($sformatf("ho_ready is %b during rst_n", ho_ready));
      ho_waiting_ready = 1'b0;
      run_shadow = 1'b0;
    end else if (rst_release_cycle >= 0) begin
      if (ho_ready === 1'b1 && cycle < rst_release_cycle + READY_MIN_CYCLES)
        fail($sformatf("ho_ready rose %0d cycles after rst_n, before the state memories can be cleared",
                       cycle - rst_release_cycle));
      if (ho_ready === 1'b1)
        rst_release_cycle = -1;
      else if (cycle > rst_release_cycle + READY_MAX_CYCLES) begin
        fail($sformatf("ho_ready still 0 %0d cycles after rst_n", cycle - rst_release_cycle));
        rst_release_cycle = -1;
      end
    end else if ($isunknown(ho_ready)) begin
      fail("ho_ready is unknown");
    end

    // handover completion
    // A handover waits while capture is stopped, so only the cycles with CTRL.RUN set count
    // towards its limit.
    if (ho_waiting_ready && rst_n) begin
      if (ho_ready === 1'b1) begin
        handovers[ho_busy].done_cycle = cycle;
        ho_waiting_ready = 1'b0;
        ho_completed++;
        if (cycle > handovers[ho_busy].take_cycle + HANDOVER_TIMEOUT)
          $display("handover to channel %0d finished %0d cycles after it was taken, %0d of them with capture",
                   handovers[ho_busy].channel, cycle - handovers[ho_busy].take_cycle,
                   handovers[ho_busy].run_cycles);
      end else if (run_shadow) begin
        handovers[ho_busy].run_cycles++;
        if (handovers[ho_busy].run_cycles == HANDOVER_TIMEOUT)
          fail($sformatf("handover to channel %0d not finished %0d cycles of capture after it was taken",
                         handovers[ho_busy].channel, HANDOVER_TIMEOUT));
      end
    end

    // samples
    // A RUN change due before the next sample holds the samples back until STATUS shows it
    if (play_on && play_phase == 0 && !run_hold && timed_op_next < timed_ops.size() &&
        case_ops[timed_ops[timed_op_next]][95:88] == OP_RUN &&
        case_ops[timed_ops[timed_op_next]][127:96] <= 32'(play_index)) begin
      run_changes.push_back(case_ops[timed_ops[timed_op_next]][1:0]);
      run_hold = 1'b1;
      timed_op_next++;
    end
    if (play_on && play_phase == 0 && !run_hold) begin
      bus_now   = case_smp[play_index];
      valid_now = 1'b1;
      last_sample = play_index;
      while (timed_op_next < timed_ops.size() &&
             case_ops[timed_ops[timed_op_next]][95:88] != OP_RUN &&
             case_ops[timed_ops[timed_op_next]][127:96] == 32'(play_index)) begin
        op = case_ops[timed_ops[timed_op_next]];
        if (op[95:88] == OP_HANDOVER && play_index < timed_op_limit) begin
          request.word      = op[63:0];
          request.at_sample = play_index;
          request.at_cycle  = -1;
          request.on_time   = 1'b1;
          request.from_case = 1'b1;
          ho_queue.push_back(request);
        end else if (play_index < timed_op_limit) begin
          reg_op.addr = op[87:80];
          reg_op.data = op[31:0];
          reg_op_queue.push_back(reg_op);
          reg_ops_pending++;
        end
        timed_op_next++;
      end
      if (play_index % BLOCK_SAMPLES == QUIET_SAMPLE && play_index >= BLOCK_SAMPLES)
        poll_queue.push_back(play_index / BLOCK_SAMPLES);
      play_index++;
      -> sample_event;
    end else begin
      valid_now = 1'b0;
    end
    if (!run_hold) play_phase = (play_phase == 2) ? 0 : play_phase + 1;
    if (play_on && play_index >= play_end && play_phase == 0)
      play_on = 1'b0;

    for (int b = 0; b < 4; b++) begin
      smp_valid[b] = (b == skew_band) ? valid_last : valid_now;
      smp_data[b]  = (b == skew_band) ? bus_last[8*b +: 8] : bus_now[8*b +: 8];
    end
    valid_last = valid_now;
    bus_last   = bus_now;

    // handover words due now
    if (ho_queue.size() != 0) begin
      request = ho_queue[0];
      due = (request.at_sample >= 0 && last_sample >= request.at_sample && valid_now) ||
            (request.at_sample >= 0 && last_sample > request.at_sample) ||
            (request.at_cycle >= 0 && cycle >= request.at_cycle);
      if (due && !ho_valid) begin
        void'(ho_queue.pop_front());
        present_handover(request);
      end else if (due && request.on_time) begin
        fail($sformatf("handover word for channel %0d due at sample %0d, but the link still holds the word for channel %0d",
                       request.word[3:0], request.at_sample, ho_data[3:0]));
        ho_queue[0].on_time = 1'b0;
      end
    end
    if (!ho_valid && ho_noise)
      ho_data = {$urandom, $urandom};

    ho_take_pending = ho_valid && ho_ready === 1'b1 && rst_n;
  end

  // ---------------------------------------------------------------------------
  // record checking, as records arrive

  typedef enum int {CHECK_EXACT, CHECK_SUBSEQUENCE, CHECK_OFF} check_mode_t;

  check_mode_t check_mode = CHECK_OFF;
  int          expected_end = 0;
  int          required_end = 0;
  int          expected_next = 0;
  int          records_seen = 0;
  int          records_checked = 0;
  int          records_dropped = 0;
  int          exclude_from_block [16];
  logic [47:0] excluded_records[$];

  bit          rec_present [MAX_BLOCKS][16];
  int          rec_ref_band [MAX_BLOCKS][16];
  logic [31:0] rec_value [MAX_BLOCKS][16][3];
  bit          rec_last_type_valid [16];
  int          rec_last_type [16];

  function automatic bit excluded(logic [47:0] r);
    return rec_block(r) >= exclude_from_block[rec_sat(r)];
  endfunction

  function automatic bit records_match(logic [47:0] seen, logic [47:0] expected);
    return bit_exact ? (seen === expected) : (seen[47:32] === expected[47:32]);
  endfunction

  function automatic void check_record(logic [47:0] r);
    int sat = rec_sat(r);
    int blk = rec_block(r);
    int typ = rec_type(r);

    // records of a satellite come as types 0, 1, 2, unless the queue dropped some
    if (typ == 3)
      fail($sformatf("record of type 3: %s", rec_text(r)));
    if (check_mode != CHECK_SUBSEQUENCE) begin
      if (typ == 0 && rec_last_type_valid[sat] && rec_last_type[sat] != 2)
        fail($sformatf("record sequence of satellite %0d broken before %s", sat, rec_text(r)));
      if (typ != 0 && (!rec_last_type_valid[sat] || rec_last_type[sat] != typ - 1))
        fail($sformatf("record sequence of satellite %0d broken at %s", sat, rec_text(r)));
    end
    rec_last_type_valid[sat] = 1'b1;
    rec_last_type[sat]       = typ;
    if (typ == 0) begin
      rec_present[blk][sat]  = 1'b1;
      rec_ref_band[blk][sat] = rec_band(r);
    end
    if (typ != 3) rec_value[blk][sat][typ] = r[31:0];

    if (check_mode == CHECK_OFF) return;

    if (excluded(r)) begin
      excluded_records.push_back(r);
      return;
    end

    while (expected_next < expected_end && excluded(case_meas[expected_next])) expected_next++;

    if (check_mode == CHECK_EXACT) begin
      if (expected_next >= expected_end)
        fail($sformatf("record after the last expected one: %s", rec_text(r)));
      else if (!records_match(r, case_meas[expected_next]))
        fail($sformatf("record %0d is %s, expected %s", expected_next, rec_text(r),
                       rec_text(case_meas[expected_next])));
      expected_next++;
    end else begin
      int found = expected_next;
      while (found < expected_end &&
             (excluded(case_meas[found]) || !records_match(r, case_meas[found]))) found++;
      if (found >= expected_end) begin
        fail($sformatf("record %s is not among the expected records from %0d on (next expected %s)",
                       rec_text(r), expected_next,
                       expected_next < expected_end ? rec_text(case_meas[expected_next]) : "none"));
      end else begin
        for (int i = expected_next; i < found; i++)
          if (!excluded(case_meas[i])) records_dropped++;
        expected_next = found + 1;
      end
    end
    records_checked++;
  endfunction

  always @(negedge clk) begin
    while (records_seen < u_sink.records.size()) begin
      check_record(u_sink.records[records_seen]);
      records_seen++;
    end
  end

  function automatic int records_outstanding();
    int next = expected_next;
    int count = 0;
    for (int i = next; i < required_end; i++)
      if (!excluded(case_meas[i])) count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // lock bits, read between the rounds of consecutive blocks

  logic [63:0] poll_lock [MAX_BLOCKS];
  longint      poll_cycle [MAX_BLOCKS];
  bit          poll_done [MAX_BLOCKS];
  bit          poll_enable = 1'b0;
  bit          lock_seen_ever [16][4];

  // A handover near a poll may change the lock bits before the round
  function automatic bit handover_near(int channel, longint at_cycle);
    foreach (handovers[i])
      if (handovers[i].channel == channel &&
          at_cycle >= handovers[i].present_cycle - 12500 &&
          at_cycle <= handovers[i].present_cycle + HANDOVER_TIMEOUT + 500)
        return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // run data

  localparam longint R_SCALE [4]       = '{65536, 51067, 48939, 50216};
  localparam longint PHASE_SETTLED     = 65536;
  localparam int     SAT_PATTERN_COUNT = 18;
  localparam longint N_RATE_L1         = 113025455;
  localparam longint K_SCALE_L1        = 10894;
  localparam longint CA_PERIOD         = 1023;
  localparam int     DUMP_AT_PARTITION = 4;
  localparam longint N_RATE [4]        = '{113025455, 113025455, 1130254552, 1130254552};
  localparam longint K_SCALE [4]       = '{10894, 10894, 108943, 108943};

  // A partition swaps its buffers a few cycles after the block's last sample reaches the top's pins
  localparam int     SWAP_DELAY        = 6;
  localparam int     SLOT_CYCLES       = 576;

  // A RAW_GO issued this many cycles ahead reaches a partition at about the cycle aimed at
  localparam int     RAW_LEAD          = 22;

  // carrier wipe-off, round(7 cos) and round(7 sin) of 2 pi (q + 0.5) / 32
  localparam int     CARRIER_COS [32]  = '{7, 7, 6, 5, 4, 3, 2, 1, -1, -2, -3, -4, -5, -6, -7, -7,
                                           -7, -7, -6, -5, -4, -3, -2, -1, 1, 2, 3, 4, 5, 6, 7, 7};
  localparam int     CARRIER_SIN [32]  = '{1, 2, 3, 4, 5, 6, 7, 7, 7, 7, 6, 5, 4, 3, 2, 1,
                                           -1, -2, -3, -4, -5, -6, -7, -7, -7, -7, -6, -5, -4, -3, -2, -1};
  localparam longint E_SCALE [4]       = '{4096, 5257, 5485, 5346};
  localparam longint S_SCALE [4]       = '{10, 10, 1, 1};
  localparam longint L2C_PERIOD        = 20460;
  localparam int     CM_CHIPS          = 10230;
  localparam logic [26:0] L2C_TAPS     = 27'h1E5_4948;

  // channel of the lane run: carrier and code NCOs, the output chip of the block's first sample, F
  typedef struct {
    int          channel;
    int          band;
    logic [31:0] theta;
    logic [31:0] omega;
    logic [31:0] phi;
    logic [31:0] rate;
    longint      chip;
    longint      doppler;
    logic [26:0] seed;
  } lane_sat_t;

  // CM chips of each lane-run band's seed, 1 for a code bit of 1 (chip -1)
  bit cm_code [4][CM_CHIPS];

  // satellite of the silent-band run, tracked on its lowest used band
  typedef struct {
    int          channel;
    int          family [4];
    logic [26:0] seed [4];
    logic [63:0] word;
    int          at_sample;
    int          target_block;
    int          reference;
    int          off_block;
    bit          rewrite;
  } silent_sat_t;

  localparam logic [31:0] CHECK_PATTERNS [4] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0000};

  longint watchdog_cycles = 400000;
  logic [63:0] case_ho_word [16];
  bit          case_ho_seen [16];
  int          first_tracking_block = 0;
  bit          check_handover_state = 1'b0;
  int          handovers_checked = 0;

  function automatic longint sext32(logic [31:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint abs64(longint value);
    return value < 0 ? -value : value;
  endfunction

  // sample timing, for handovers placed against the replay schedule
  longint play_start_cycle = 0;
  longint block_end_cycle [MAX_BLOCKS];

  always @(sample_event) begin
    if (last_sample == 0) play_start_cycle = cycle;
    if (last_sample % BLOCK_SAMPLES == BLOCK_SAMPLES - 1 && last_sample / BLOCK_SAMPLES < MAX_BLOCKS)
      block_end_cycle[last_sample / BLOCK_SAMPLES] = cycle;
  end

  typedef struct {
    int          source;
    int          target;
    int          handover;
    int          first_block;
    logic [31:0] old_doppler;
  } extra_handover_t;

  extra_handover_t extras[$];

  // ---------------------------------------------------------------------------
  // test procedures, in a class so that each is compiled once and not at every call

  class bench_procedures;

    task automatic load_case(string name);
      string folder;
      case_name = name;
      folder = {"tests/cases/top_", name, "/"};
      // Cells the files leave untouched keep these markers, so a missing or short file is seen
      foreach (case_config[i]) case_config[i] = '1;
      $readmemh({folder, "config.hex"}, case_config);
      num_samples = int'(case_config[0]);
      num_ops     = int'(case_config[1]);
      num_meas    = int'(case_config[2]);
      bit_exact   = case_config[3][0];
      if (case_config[3] == '1 || num_samples < BLOCK_SAMPLES || num_samples > MAX_SAMPLES ||
          num_ops < 0 || num_ops > MAX_OPS || num_meas < 0 || num_meas > MAX_RECORDS) begin
        fail($sformatf("case %s: config.hex is missing or unusable (%0d samples, %0d operations, %0d records)",
                       folder, num_samples, num_ops, num_meas));
        finish_run();
      end
      case_smp[num_samples - 1] = '1;
      case_smp[num_samples - 2] = '0;
      if (num_ops > 0)  case_ops[num_ops - 1] = '1;
      if (num_meas > 0) case_meas[num_meas - 1] = '1;
      $readmemh({folder, "smp.hex"}, case_smp, 0, num_samples - 1);
      if (num_ops > 0)  $readmemh({folder, "ops.hex"}, case_ops, 0, num_ops - 1);
      if (num_meas > 0) $readmemh({folder, "meas.hex"}, case_meas, 0, num_meas - 1);
      if ((case_smp[num_samples - 1] == '1 && case_smp[num_samples - 2] == '0) ||
          (num_ops > 0 && case_ops[num_ops - 1] == '1) ||
          (num_meas > 0 && case_meas[num_meas - 1] == '1)) begin
        fail($sformatf("case %s: smp.hex, ops.hex or meas.hex is missing or shorter than config.hex says",
                       folder));
        finish_run();
      end
      decode_ops();
      $display("case %s: %0d samples, %0d operations, %0d records, %0s", name, num_samples, num_ops,
               num_meas, bit_exact ? "records bit for bit" : "record headers only");
    endtask

    task automatic decode_ops();
      longint last_trigger = -1;
      init_ops.delete();
      timed_ops.delete();
      case_handovers = 0;
      for (int i = 0; i < num_ops; i++) begin
        logic [31:0] trigger = case_ops[i][127:96];
        logic [7:0]  kind    = case_ops[i][95:88];
        if (kind != OP_REGISTER && kind != OP_HANDOVER && kind != OP_RUN)
          fail($sformatf("operation %0d of case %s has an unknown code 0x%02x", i, case_name, kind));
        if (kind == OP_HANDOVER) case_handovers++;
        if (trigger == OP_INIT) begin
          init_ops.push_back(i);
        end else begin
          if (longint'(trigger) < last_trigger)
            fail($sformatf("operation %0d of case %s is out of order", i, case_name));
          last_trigger = trigger;
          timed_ops.push_back(i);
        end
      end
    endtask

    task automatic start_play(int first, int last);
      play_index    = first;
      play_end      = last;
      play_phase    = 0;
      play_on       = 1'b1;
    endtask

    task automatic wait_play_done();
      while (play_on) @(negedge clk);
    endtask

    task automatic wait_sample(int index);
      while (play_on && last_sample < index) @(sample_event);
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task automatic begin_session(check_mode_t mode, int last_block);
      check_mode      = mode;
      expected_end    = expected_through(last_block);
      required_end    = expected_end;
      expected_next   = 0;
      records_checked = 0;
      records_dropped = 0;
      records_seen    = u_sink.records.size();
      foreach (exclude_from_block[c]) exclude_from_block[c] = MAX_BLOCKS;
      foreach (rec_present[b, c]) rec_present[b][c] = 1'b0;
      foreach (rec_last_type_valid[c]) rec_last_type_valid[c] = 1'b0;
    endtask

    // Wait for the expected records, then a while longer for stray ones
    task automatic wait_records(longint timeout_cycles, int quiet_cycles);
      longint start = cycle;
      while (records_outstanding() != 0 && cycle < start + timeout_cycles) @(negedge clk);
      wait_cycles(quiet_cycles);
    endtask

    task automatic end_session();
      int outstanding = records_outstanding();
      if (check_mode != CHECK_OFF && outstanding != 0) begin
        int next = expected_next;
        while (next < expected_end && excluded(case_meas[next])) next++;
        fail($sformatf("%0d expected records never arrived, the first is record %0d %s", outstanding,
                       next, rec_text(case_meas[next])));
      end
      check_mode = CHECK_OFF;
    endtask

    task automatic read_lock_bits(output logic [63:0] bits);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(REG_LOCK_LO, low);
      reg_read(REG_LOCK_HI, high);
      bits = {high, low};
    endtask

    function automatic void clear_polls();
      foreach (poll_done[b]) poll_done[b] = 1'b0;
      foreach (lock_seen_ever[c, b]) lock_seen_ever[c][b] = 1'b0;
    endfunction

    // The records of block j follow the lock bits read before its round
    function automatic void check_lock_records(int first_block, int last_block);
      int checked = 0;
      for (int blk = first_block; blk <= last_block && blk < MAX_BLOCKS; blk++) begin
        if (!poll_done[blk]) continue;
        for (int c = 0; c < 16; c++) begin
          logic [3:0] bits = poll_lock[blk][4*c +: 4];
          if (handover_near(c, poll_cycle[blk])) continue;
          if ((bits & ~used_mask(c)) != 0)
            fail($sformatf("channel %0d has lock bits 0x%x on unused bands (used 0x%x) before block %0d",
                           c, bits, used_mask(c), blk));
          if ((bits != 0) != rec_present[blk][c])
            fail($sformatf("channel %0d: lock bits 0x%x before block %0d, but %s records for the block",
                           c, bits, blk, rec_present[blk][c] ? "there are" : "no"));
          else if (bits != 0 && rec_ref_band[blk][c] != lowest_band(bits))
            fail($sformatf("channel %0d block %0d: records give band %0d, lock bits 0x%x",
                           c, blk, rec_ref_band[blk][c] + 1, bits));
          checked++;
        end
      end
      if (checked == 0)
        fail("no lock bits were compared with the records");
    endfunction

    task automatic assert_rst(int clk_cycles);
      @(negedge clk);
      #(clk_period_ns / 5.0);
      rst_n = 1'b0;
      repeat (clk_cycles) @(posedge clk);
      #(clk_period_ns / 3.0);
      rst_n = 1'b1;
      rst_release_cycle = cycle;
    endtask

    task automatic assert_reg_rst(int reg_cycles);
      @(negedge reg_clk);
      #(reg_period_ns / 7.0);
      reg_rst_n = 1'b0;
      repeat (reg_cycles) @(posedge reg_clk);
      #(reg_period_ns / 9.0);
      reg_rst_n = 1'b1;
    endtask

    task automatic clear_session_state();
      last_sample   = -1;
      timed_op_next = 0;
      skew_band     = -1;
      ho_queue.delete();
      ho_link       = -1;
      ho_busy       = -1;
      ho_waiting_ready = 1'b0;
      reg_op_queue.delete();
      reg_ops_pending = 0;
      timed_op_limit = 32'h7FFF_FFFF;
      run_changes.delete();
      run_hold      = 1'b0;
      foreach (sat_known[c, w]) sat_known[c][w] = 1'b0;
    endtask

    // Both resets from power-up; STATUS then shows READY alone
    task automatic bring_up(int rst_cycles, int reg_rst_cycles);
      rst_n     = 1'b0;
      reg_rst_n = 1'b0;
      fork
        begin
          repeat (rst_cycles) @(posedge clk);
          #(clk_period_ns / 3.0);
          rst_n = 1'b1;
          rst_release_cycle = cycle;
        end
        begin
          repeat (reg_rst_cycles) @(posedge reg_clk);
          #(reg_period_ns / 9.0);
          reg_rst_n = 1'b1;
        end
      join
      clear_session_state();
      wait_cycles(READY_MAX_CYCLES);
      expect_reg(REG_STATUS, STATUS_READY, "STATUS after reset");
    endtask

    task automatic run_init_ops();
      foreach (init_ops[i]) begin
        logic [127:0] op = case_ops[init_ops[i]];
        if (op[95:88] == OP_REGISTER) begin
          reg_write(op[87:80], op[31:0]);
        end else begin
          ho_request_t request;
          request.word      = op[63:0];
          request.at_sample = -1;
          request.at_cycle  = 0;
          request.on_time   = 1'b0;
          request.from_case = 1'b1;
          ho_queue.push_back(request);
        end
      end
    endtask

    task automatic start_run();
      reg_write(REG_CTRL, 32'h1);
      wait_status(STATUS_RUN, STATUS_RUN, 20, "CTRL.RUN set");
      @(negedge clk);
    endtask

    // Play samples [0, 4096 * (last_block + 1)) of the loaded case and check the records
    task automatic play_case(int last_block, check_mode_t mode);
      int samples = (last_block + 1) * BLOCK_SAMPLES;
      if (samples > num_samples) samples = num_samples;
      begin_session(mode, samples / BLOCK_SAMPLES - 1);
      run_init_ops();
      start_run();
      clear_polls();
      poll_enable = 1'b1;
      start_play(0, samples);
    endtask

    task automatic finish_case();
      wait_play_done();
      wait_records(BLOCK_CYCLES + 4000, 1500);
      poll_enable = 1'b0;
      end_session();
      while (reg_ops_pending != 0 || ho_valid || ho_waiting_ready || ho_queue.size() != 0) @(negedge clk);
    endtask

    task automatic finish_run();
      if (error_count() == 0 && test_name != "") begin
        $display("run %s: %0d records checked, %0d register accesses, %0d handovers, %0d cycles",
                 test_name, records_checked, u_host.accesses, ho_completed, cycle);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d failures", test_name, error_count());
      end
      $finish;
      // $finish takes effect at the end of the time step; nothing may print after the verdict
      forever @(negedge clk);
    endtask

    function automatic void find_case_handovers();
      foreach (case_ho_seen[c]) case_ho_seen[c] = 1'b0;
      for (int i = 0; i < num_ops; i++)
        if (case_ops[i][95:88] == OP_HANDOVER) begin
          case_ho_word[case_ops[i][3:0]] = case_ops[i][63:0];
          case_ho_seen[case_ops[i][3:0]] = 1'b1;
        end
    endfunction

    function automatic bit is_listed(logic [7:0] addr);
      return addr <= REG_HO_COUNT || (addr >= REG_RAW_CTRL && addr <= REG_SAT_CMD);
    endfunction

    // Reset value of every readable register of the map (write-only ones excluded)
    task automatic check_reset_values(string what, bit all_addresses);
      logic [31:0] expected;
      logic [31:0] value;
      for (int a = 0; a < 256; a++) begin
        if (a == REG_RAW_GO || a == REG_SAT_CMD) continue;
        if (!all_addresses && !is_listed(8'(a))) continue;
        case (8'(a))
          REG_ID:          expected = ID_VALUE;
          REG_STATUS:      expected = STATUS_READY;
          REG_LOCK_THRESH: expected = LOCK_THRESH_RESET;
          default:         expected = 32'h0;
        endcase
        reg_read(8'(a), value);
        if (value !== expected)
          fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", what, a, value, expected));
      end
    endtask

    task automatic check_monitor_values(string what, logic [31:0] loop_worst, logic [31:0] replay_worst);
      if (loop_worst < 10 || loop_worst > AIDING_LIMIT)
        fail($sformatf("%s: LOOP_WORST is %0d cycles, expected 10 to %0d", what, loop_worst, AIDING_LIMIT));
      if (replay_worst < REPLAY_MIN || replay_worst > REPLAY_LIMIT)
        fail($sformatf("%s: REPLAY_WORST is %0d cycles, expected %0d to %0d", what, replay_worst, REPLAY_MIN,
                       REPLAY_LIMIT));
    endtask

    // State after a case: STATUS, handover count and drops
    task automatic check_end_state(string what, int handovers_expected, bit running, int drops);
      expect_reg(REG_STATUS, STATUS_READY | (running ? STATUS_RUN : 32'h0), what);
      expect_reg(REG_HO_COUNT, 32'(handovers_expected), what);
      expect_reg(REG_MEAS_DROPS, 32'(drops), what);
      if (ho_completed != handovers_expected)
        fail($sformatf("%s: ho_ready returned after %0d handovers, expected %0d", what, ho_completed,
                       handovers_expected));
    endtask

    task automatic read_monitors(output logic [31:0] loop_worst, output logic [31:0] replay_worst);
      reg_read(REG_LOOP_WORST, loop_worst);
      reg_read(REG_REPLAY_WORST, replay_worst);
    endtask

    // workload, with the figures
    task automatic test_workload();
      logic [31:0] loop_worst;
      logic [31:0] replay_worst;
      int          last_block;

      bring_up(16, 6);
      load_case("workload");
      last_block = num_samples / BLOCK_SAMPLES - 1;
      watchdog_cycles = cycle + longint'(num_samples) * 3 + 60000;

      play_case(last_block, CHECK_EXACT);
      finish_case();

      check_lock_records(1, last_block);
      check_end_state("workload end", case_handovers, 1'b1, 0);
      read_monitors(loop_worst, replay_worst);
      $display("FIGURE aiding_cycles %0d", loop_worst);
      $display("FIGURE replay_cycles %0d", replay_worst);
      check_monitor_values("workload", loop_worst, replay_worst);
    endtask

    // single-scenario cases: L2C search, Galileo, carrier phase
    task automatic test_case_run(string name);
      logic [31:0] loop_worst;
      logic [31:0] replay_worst;
      int          last_block;
      int          tracked;

      bring_up(16, 6);
      load_case(name);
      find_case_handovers();
      last_block = num_samples / BLOCK_SAMPLES - 1;
      watchdog_cycles = cycle + longint'(num_samples) * 3 + 60000;
      ho_noise = 1'b1;
      u_host.idle_noise = 1'b1;
      if (name != "phase") u_sink.ready_mode = READY_RANDOM;

      play_case(last_block, CHECK_EXACT);
      finish_case();

      check_lock_records(1, last_block);
      check_end_state({name, " end"}, case_handovers, 1'b1, 0);
      read_monitors(loop_worst, replay_worst);
      check_monitor_values(name, loop_worst, replay_worst);

      tracked = 0;
      for (int c = 0; c < 16; c++) begin
        logic [3:0] used;
        if (!case_ho_seen[c]) continue;
        tracked++;
        used = used_mask(c);
        case (name)
          // L2C found two milliseconds off, L5 seeded without signal
          "l2c_search": begin
            if (!used[1] || !used[2])
              fail($sformatf("case %s: channel %0d does not use both L2C and L5 (used 0x%x)", name, c, used));
            if (!lock_seen_ever[c][1])
              fail($sformatf("channel %0d: the L2C lock bit never rose", c));
            if (lock_seen_ever[c][2])
              fail($sformatf("channel %0d: the L5 lock bit rose on a band without signal", c));
          end

          // E5a and E5b locked, band 1 idle
          "galileo": begin
            if (case_ho_word[c][53] !== 1'b1)
              fail($sformatf("case %s: channel %0d is not a Galileo satellite", name, c));
            if (used[0] || used[1])
              fail($sformatf("Galileo channel %0d uses band 1 or 2 (used 0x%x)", c, used));
            if (lock_seen_ever[c][0] || lock_seen_ever[c][1])
              fail($sformatf("Galileo channel %0d shows a lock bit on band 1 or 2", c));
            if (!lock_seen_ever[c][2] || !lock_seen_ever[c][3])
              fail($sformatf("Galileo channel %0d: E5a lock seen %0d, E5b lock seen %0d, expected both",
                             c, lock_seen_ever[c][2], lock_seen_ever[c][3]));
            for (int blk = 0; blk <= last_block; blk++)
              if (rec_present[blk][c] && rec_ref_band[blk][c] < 2)
                fail($sformatf("Galileo channel %0d block %0d: records give band %0d", c, blk,
                               rec_ref_band[blk][c] + 1));
          end

          // every used band locked at the end, and its carrier phase settled
          "phase": begin
            logic [3:0] final_lock = poll_lock[last_block][4*c +: 4];
            if (!poll_done[last_block] || final_lock !== used)
              fail($sformatf("channel %0d: lock bits 0x%x before the last block, expected every used band 0x%x",
                             c, final_lock, used));
            check_phase_settled(c);
          end
          default: ;
        endcase
      end
      if (tracked == 0)
        fail($sformatf("case %s hands over no satellite", name));
    endtask

    // A band's carrier rate is its share of F plus 4 (dp_b + eps R_b / 2^16). We take the phase as
    // settled while that rest stays within half the discriminator's full scale, 65536.
    task automatic check_phase_settled(int channel);
      logic [63:0] word0;
      logic [63:0] word1;
      logic [63:0] rates;
      longint      doppler;
      longint      scaled;
      longint      correction;
      sat_read(channel, 0, word0);
      sat_read(channel, 1, word1);
      doppler = sext32(word1[31:0]);
      for (int b = 0; b < 4; b++) begin
        if (!word0[4 + b]) continue;
        sat_read(channel, 2 + b, rates);
        scaled = (doppler * R_SCALE[b]) >>> 16;
        correction = sext32(32'(sext32(rates[31:0]) - scaled));
        $display("channel %0d band %0d: carrier rate %0d, Doppler share %0d, correction %0d",
                 channel, b + 1, sext32(rates[31:0]), scaled, correction);
        if (abs64(correction) > PHASE_SETTLED)
          fail($sformatf("channel %0d band %0d: carrier correction %0d after the last block, phase not settled",
                         channel, b + 1, correction));
      end
    endtask

    // measurement queue full
    task automatic test_meas_stall();
      logic [31:0] loop_worst;
      logic [31:0] replay_worst;
      logic [31:0] drops;
      int          stall_block;
      int          last_block;
      int          produced;

      bring_up(16, 6);
      load_case("workload");
      stall_block = -1;
      for (int blk = 0; blk < num_samples / BLOCK_SAMPLES && stall_block < 0; blk++)
        if (expected_through(blk) >= 300) stall_block = blk;
      if (stall_block < 0) begin
        fail("the workload case has fewer than 300 records");
        return;
      end
      last_block = stall_block + 2;
      if (last_block > num_samples / BLOCK_SAMPLES - 1) last_block = num_samples / BLOCK_SAMPLES - 1;
      produced = expected_through(stall_block);
      watchdog_cycles = cycle + longint'(last_block + 1) * BLOCK_CYCLES + 60000;

      // meas_ready low until every record of the stall block has been written
      u_sink.ready_mode = READY_LOW;
      play_case(last_block, CHECK_SUBSEQUENCE);
      wait_sample((stall_block + 1) * BLOCK_SAMPLES + QUIET_SAMPLE);
      if (u_sink.records.size() != 0)
        fail($sformatf("%0d records taken while meas_ready was 0", u_sink.records.size()));
      u_sink.ready_mode = READY_HIGH;
      finish_case();

      reg_read(REG_MEAS_DROPS, drops);
      $display("stall: %0d records written during the stall, %0d received in all, %0d dropped, MEAS_DROPS %0d",
               produced, records_checked, records_dropped, drops);
      if (drops != 32'(records_dropped))
        fail($sformatf("MEAS_DROPS is %0d, but %0d expected records never arrived", drops, records_dropped));
      if (records_dropped > produced - QUEUE_DEPTH || records_dropped < produced - QUEUE_DEPTH - 1)
        fail($sformatf("%0d of %0d records dropped during the stall, expected the queue to keep %0d",
                       records_dropped, produced, QUEUE_DEPTH));

      read_monitors(loop_worst, replay_worst);
      check_monitor_values("meas_stall", loop_worst, replay_worst);

      // a write clears the drop counter
      reg_write(REG_MEAS_DROPS, 32'hFFFF_FFFF);
      check_end_state("after clearing MEAS_DROPS", expected_handovers_through(last_block), 1'b1, 0);
    endtask

    // Handovers of the case whose trigger falls in the samples played up to a block
    function automatic int expected_handovers_through(int last_block);
      int count = 0;
      for (int i = 0; i < num_ops; i++)
        if (case_ops[i][95:88] == OP_HANDOVER &&
            (case_ops[i][127:96] == OP_INIT || case_ops[i][127:96] < 32'((last_block + 1) * BLOCK_SAMPLES)))
          count++;
      return count;
    endfunction

    // One access with a reset of the register domain starting a given number of
    // reg_clk cycles after reg_req rises; the host is reset with the port.
    task automatic reg_reset_during_access(int offset, bit we, logic [7:0] addr, logic [31:0] data,
                                           logic [31:0] old_value);
      logic [31:0] rdata;
      logic [31:0] value;
      bit          done;

      u_host.reset_aborts = 1'b1;
      u_host.fixed_hold   = 1'b1;
      reg_stretch_ns = 1.7 + 2.9 * offset;
      fork
        u_host.access(we, addr, data, rdata, done);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge reg_clk);
          assert_reg_rst(4);
        end
      join
      u_host.reset_aborts = 1'b0;
      u_host.fixed_hold   = 1'b0;

      // clean outcome: the port idles, the access happened at most once, and the next one works
      repeat (3) begin
        @(negedge reg_clk);
        if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack is %b after reg_rst_n hit cycle %0d of an access", reg_ack, offset));
      end
      if (done && !we && rdata !== old_value)
        fail($sformatf("read of 0x%02x cut by reg_rst_n at cycle %0d returned 0x%08x, expected 0x%08x",
                       addr, offset, rdata, old_value));
      reg_read(addr, value);
      if (value !== old_value && !(we && value === data))
        fail($sformatf("register 0x%02x reads 0x%08x after reg_rst_n hit cycle %0d of an access, expected 0x%08x%s",
                       addr, value, offset, we ? data : old_value,
                       we ? $sformatf(" or 0x%08x", old_value) : ""));
      expect_reg(REG_ID, ID_VALUE, $sformatf("access after reg_rst_n at cycle %0d", offset));
    endtask

    // SAT_CMD write cut by reg_rst_n: the satellite-state word is written whole or not at all,
    // and no other register takes the command
    task automatic reg_reset_during_sat_write(int offset);
      localparam int CHANNEL = 15;
      localparam int WORD = 15;
      logic [63:0] old_word = {32'h0F1E_2D3C, 32'(offset)};
      logic [63:0] new_word = ~old_word;
      logic [63:0] word;
      logic [31:0] rdata;
      bit          done;

      sat_write(CHANNEL, WORD, old_word);
      reg_write(REG_SAT_DATA_LO, new_word[31:0]);
      reg_write(REG_SAT_DATA_HI, new_word[63:32]);
      u_host.reset_aborts = 1'b1;
      u_host.fixed_hold   = 1'b1;
      reg_stretch_ns = 3.3 + 2.3 * offset;
      fork
        u_host.access(1'b1, REG_SAT_CMD, 32'h1, rdata, done);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge reg_clk);
          assert_reg_rst(4);
        end
      join
      u_host.reset_aborts = 1'b0;
      u_host.fixed_hold   = 1'b0;

      sat_read(CHANNEL, WORD, word);
      if (word !== old_word && word !== new_word)
        fail($sformatf("satellite word 0x%02x reads 0x%016x after reg_rst_n hit cycle %0d of its SAT_CMD, expected 0x%016x or 0x%016x",
                       8'(16 * WORD + CHANNEL), word, offset, old_word, new_word));
      expect_reg(REG_LOCK_THRESH, LOCK_THRESH_RESET, $sformatf("LOCK_THRESH after reg_rst_n cut a SAT_CMD at cycle %0d", offset));
      expect_reg(REG_CTRL, 32'h1, $sformatf("CTRL after reg_rst_n cut a SAT_CMD at cycle %0d", offset));
    endtask

    // The same with rst_n; the host keeps its request and must see it completed. A write
    // that rst_n meets before reg_ack rises is done again after release, so it is kept.
    task automatic rst_during_access(int offset, logic [31:0] data);
      logic [31:0] rdata;
      logic [31:0] value;
      bit          done;
      int          acks_at_request;

      u_host.fixed_hold = 1'b1;
      reg_stretch_ns = 2.3 + 3.1 * offset;
      fork
        u_host.access(1'b1, REG_LOCK_THRESH, data, rdata, done);
        begin
          @(posedge reg_req);
          acks_at_request = reg_ack_rises;
          repeat (offset) @(posedge reg_clk);
          assert_rst(8);
        end
      join
      u_host.fixed_hold = 1'b0;
      if (!done)
        fail($sformatf("write cut by rst_n at cycle %0d was never acknowledged", offset));
      wait_cycles(READY_MAX_CYCLES);
      reg_read(REG_LOCK_THRESH, value);
      if (value !== data && (value !== LOCK_THRESH_RESET || acks_at_rst_fall == acks_at_request))
        fail($sformatf("LOCK_THRESH reads 0x%08x after rst_n hit cycle %0d of its write, expected 0x%08x%s",
                       value, offset, data,
                       acks_at_rst_fall == acks_at_request ? "" : $sformatf(" or 0x%08x", LOCK_THRESH_RESET)));
      expect_reg(REG_ID, ID_VALUE, $sformatf("access after rst_n at cycle %0d", offset));
    endtask

    // One access with rst_n alone low for 8 clk cycles from a given clk cycle after reg_req
    // rises. The host keeps reg_req up until it sees reg_ack. Returns whether reg_ack had
    // already risen when rst_n fell.
    task automatic rst_cuts_access(int offset, bit we, logic [7:0] addr, logic [31:0] wdata,
                                   output logic [31:0] rdata, output bit acked_first);
      bit done;
      int acks_at_request;

      u_host.fixed_hold = 1'b1;
      reg_stretch_ns = 0.37 * offset;
      fork
        u_host.access(we, addr, wdata, rdata, done);
        begin
          @(posedge reg_req);
          acks_at_request = reg_ack_rises;
          repeat (offset) @(posedge clk);
          assert_rst(8);
        end
      join
      u_host.fixed_hold = 1'b0;
      acked_first = acks_at_rst_fall != acks_at_request;
      if (!done)
        fail($sformatf("%s of 0x%02x cut by rst_n at clk cycle %0d was never acknowledged", we ? "write" : "read",
                       addr, offset));
      wait_cycles(READY_MAX_CYCLES);
    endtask

    // rst_n alone in every clk cycle of a read of ID and of a write of LOCK_THRESH
    task automatic test_rst_access();
      localparam logic [31:0] WRITTEN = 32'h2338_9F00;
      logic [31:0] rdata;
      logic [31:0] value;
      bit          acked_first;
      int          held_reads;
      int          held_writes;

      bring_up(16, 6);
      watchdog_cycles = cycle + 200000;
      held_reads = 0;
      held_writes = 0;

      for (int offset = 0; offset < 40; offset++) begin
        rst_cuts_access(offset, 1'b0, REG_ID, 32'h0, rdata, acked_first);
        if (!acked_first) held_reads++;
        if (rdata !== ID_VALUE)
          fail($sformatf("read of ID cut by rst_n at clk cycle %0d returned 0x%08x", offset, rdata));
      end

      // rst_n clears LOCK_THRESH, so a write that is not done again after release is lost
      for (int offset = 0; offset < 40; offset++) begin
        rst_cuts_access(offset, 1'b1, REG_LOCK_THRESH, WRITTEN, rdata, acked_first);
        reg_read(REG_LOCK_THRESH, value);
        if (!acked_first) held_writes++;
        if (value !== WRITTEN && (value !== LOCK_THRESH_RESET || !acked_first))
          fail($sformatf("LOCK_THRESH reads 0x%08x after rst_n from clk cycle %0d of its write, expected 0x%08x",
                         value, offset, WRITTEN));
      end

      $display("rst_n access: %0d of 40 reads and %0d of 40 writes met rst_n before reg_ack", held_reads,
               held_writes);
      if (held_reads < 12 || held_writes < 12)
        fail("bench: too few accesses met rst_n before their acknowledge");
      expect_reg(REG_STATUS, STATUS_READY, "STATUS after the rst_n sweep");
      expect_reg(REG_ID, ID_VALUE, "ID after the rst_n sweep");
    endtask

    // Read of ID whose request is first sampled at a reg_clk edge placed offset_ns after a clk edge
    task automatic aligned_read(real offset_ns, output int unsigned latency);
      logic [31:0] rdata;
      bit          done;
      @(negedge reg_clk);
      fork
        u_host.access(1'b0, REG_ID, 32'h0, rdata, done);
        begin
          @(negedge reg_clk);
          @(posedge reg_clk);
          reg_stretch_ns = stretch_to_phase($realtime + reg_period_ns, offset_ns);
        end
      join
      latency = u_host.last_latency;
      if (!done || rdata !== ID_VALUE)
        fail($sformatf("aligned read of ID returned 0x%08x (done %0d)", rdata, done));
    endtask

    // Read of ID requested during reg_rst_n. The synchronizer releases the port at the second
    // reg_clk edge after reg_rst_n rises, so the request is first sampled at the third, which is
    // placed offset_ns after a clk edge. Returns the falling edges from the release to reg_ack.
    task automatic read_across_release(real offset_ns, output int unsigned edges);
      logic [31:0] rdata;
      bit          done;
      @(negedge reg_clk);
      #(reg_period_ns / 7.0);
      reg_rst_n = 1'b0;
      edges = 0;
      fork
        u_host.access(1'b0, REG_ID, 32'h0, rdata, done);
        begin
          repeat (5) @(posedge reg_clk);
          reg_stretch_ns = stretch_to_phase($realtime + 3.0 * reg_period_ns, offset_ns);
          @(negedge reg_clk);
          reg_rst_n = 1'b1;
          while (reg_ack !== 1'b1 && edges < 40) begin
            @(negedge reg_clk);
            edges++;
          end
        end
      join
      if (!done || rdata !== ID_VALUE)
        fail($sformatf("read of ID held across reg_rst_n returned 0x%08x (done %0d)", rdata, done));
    endtask

    // The first access after reg_rst_n against a plain access at the same clock alignment. We put
    // the capture edge early in the clk period: a port released one edge too soon samples the
    // request a reg_clk period earlier, at an edge later in the clk period, and so answers a
    // cycle early.
    task automatic check_release_latency();
      real offsets [4] = '{0.7, 2.1, 3.5, 4.9};
      int unsigned plain;
      int unsigned released;
      foreach (offsets[i]) begin
        aligned_read(offsets[i], plain);
        read_across_release(offsets[i], released);
        $display("resets: capture %.1f ns after clk, plain access %0d cycles, after reg_rst_n %0d",
                 offsets[i], plain, released);
        if (released < plain + 2 || released > plain + 3)
          fail($sformatf("read held across reg_rst_n acknowledged %0d reg_clk cycles after release, expected %0d (two synchronizer cycles and %0d for an access at the same clock alignment)",
                         released, plain + 2, plain));
      end
    endtask

    // resets in traffic, at minimum length and in every cycle of an access
    task automatic test_resets();
      int          first_block;
      int          hit_block;
      int          second_last;
      longint      release_cycle;
      longint      ack_cycle;
      ho_request_t request;

      // both resets at their minimum length, from the power-up state
      bring_up(8, 4);
      check_reset_values("after minimum-length resets", 1'b0);
      check_release_latency();

      load_case("workload");
      first_block = rec_block(case_meas[0]);
      hit_block   = first_block + 3;
      second_last = first_block + 2;
      watchdog_cycles = cycle + longint'(hit_block + second_last + 4) * BLOCK_CYCLES + 200000;
      ho_noise = 1'b1;

      // tracking, with reg_rst_n cutting register accesses in every cycle
      play_case(hit_block, CHECK_EXACT);
      poll_enable = 1'b0;
      expected_end = expected_through(hit_block - 1);
      required_end = expected_through(hit_block - 2);
      wait_sample(first_block * BLOCK_SAMPLES + 2000);
      reg_write(REG_RAW_DATA_LO, 32'h1357_9BDF);
      for (int offset = 0; offset < 12; offset++) begin
        reg_reset_during_access(offset, 1'b1, REG_RAW_DATA_LO, 32'hA5C0_0000 | 32'(offset), 32'h1357_9BDF);
        reg_write(REG_RAW_DATA_LO, 32'h1357_9BDF);
        reg_reset_during_access(offset, 1'b0, REG_LOCK_THRESH, 32'h0, LOCK_THRESH_RESET);
        reg_reset_during_sat_write(offset);
      end

      // a request in the first reg_clk cycle after reg_rst_n
      $display("resets: reg_rst_n sweep done at cycle %0d", cycle);
      fork
        begin
          @(negedge reg_clk);
          #(reg_period_ns / 7.0);
          reg_rst_n = 1'b0;
          repeat (4) @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
        begin
          repeat (2) @(negedge reg_clk);
          expect_reg(REG_ID, ID_VALUE, "read requested right after reg_rst_n");
        end
      join
      expect_reg(REG_STATUS, STATUS_READY | STATUS_RUN, "STATUS while tracking after reg_rst_n");

      $display("resets: rst_n in mid-replay at sample %0d", hit_block * BLOCK_SAMPLES + 1500);
      // rst_n alone in mid-replay: a register request held across it, and a handover
      // word presented in the first cycle after it
      wait_sample(hit_block * BLOCK_SAMPLES + 1500);
      request.word      = 64'h0000_0000_0000_0009;
      request.at_sample = -1;
      request.at_cycle  = 0;
      request.on_time   = 1'b0;
      request.from_case = 1'b0;
      fork
        begin
          assert_rst(8);
          ho_queue.push_back(request);
        end
        begin
          @(negedge rst_n);
          repeat (2) @(negedge reg_clk);
          reg_write(REG_LOCK_THRESH, 32'h0000_1234);
          ack_cycle = cycle;
        end
      join
      release_cycle = rst_release_cycle;
      if (ack_cycle < release_cycle)
        fail($sformatf("register write acknowledged at cycle %0d, while rst_n was asserted until %0d",
                       ack_cycle, release_cycle));
      expect_reg(REG_LOCK_THRESH, 32'h0000_1234, "write held across rst_n");
      wait_play_done();
      end_session();
      while (!(ho_link >= 0 && handovers[ho_link].take_cycle >= 0) &&
             cycle < release_cycle + 2 * READY_MAX_CYCLES) @(negedge clk);
      if (ho_link < 0 || handovers[ho_link].take_cycle < 0)
        fail("handover word presented after rst_n was never taken");
      else if (handovers[ho_link].take_cycle < release_cycle + READY_MIN_CYCLES)
        fail($sformatf("handover word taken %0d cycles after rst_n, before READY",
                       handovers[ho_link].take_cycle - release_cycle));
      expect_reg(REG_STATUS, STATUS_READY | STATUS_HO_BUSY, "STATUS with a handover waiting for its dump");
      expect_reg(REG_HO_COUNT, 32'h0, "HO_COUNT with a handover waiting for its dump");

      // rst_n in every cycle of a register write
      $display("resets: rst_n sweep from cycle %0d", cycle);
      for (int offset = 0; offset < 12; offset++)
        rst_during_access(offset, 32'h0000_2000 + 32'(offset));
      ho_completed = 0;

      // rst_n alone at minimum length, then the full reset state
      assert_rst(8);
      wait_cycles(READY_MAX_CYCLES);
      check_reset_values("after the reset sweeps", 1'b0);

      // the same case again gives the same records
      clear_session_state();
      play_case(second_last, CHECK_EXACT);
      finish_case();
      check_lock_records(1, second_last);
      check_end_state("after the second start", expected_handovers_through(second_last), 1'b1, 0);
    endtask

    function automatic logic [7:0] sat_pattern_address(int i);
      if (i == 0) return 8'h00;
      if (i == 1) return 8'hFF;
      if (i < 10) return 8'(1 << (i - 2));
      return ~8'(1 << (i - 10));
    endfunction

    function automatic logic [63:0] sat_pattern(logic [7:0] addr);
      return {addr, 24'h5A3C96 ^ {addr, ~addr, addr}, ~addr, 24'hC3A569 ^ {~addr, addr, ~addr}};
    endfunction

    task automatic check_write_read(logic [7:0] addr, logic [31:0] data, logic [31:0] mask);
      reg_write(addr, data);
      expect_reg(addr, data & mask, $sformatf("write 0x%08x", data));
    endtask

    // Raw write of one channel-state word to the partitions in a band mask
    task automatic raw_write(int channel, int word, logic [7:0] bytes, logic [3:0] bands, logic [63:0] data);
      reg_write(REG_RAW_CTRL, {12'h0, bands, 2'b00, bytes, 2'(word), 4'(channel)});
      reg_write(REG_RAW_DATA_LO, data[31:0]);
      reg_write(REG_RAW_DATA_HI, data[63:32]);
      reg_write(REG_RAW_GO, $urandom);
    endtask

    // register map, raw writes, satellite state and sample alignment
    task automatic test_registers();
      logic [63:0] word;
      logic [63:0] lock_bits;
      logic [31:0] loop_last;
      logic [31:0] loop_worst;
      logic [31:0] replay_worst;
      logic [31:0] replay_before;
      int          last_block;
      int          cut_block;
      int          cut_channel;
      int          checked_channels;

      bring_up(16, 6);
      u_host.idle_noise = 1'b1;
      ho_noise = 1'b1;
      watchdog_cycles = cycle + 500000;

      // reset values, unlisted addresses included
      check_reset_values("after reset", 1'b1);

      // read/write registers, reserved bits read 0
      foreach (CHECK_PATTERNS[i]) begin
        check_write_read(REG_LOCK_THRESH, CHECK_PATTERNS[i], 32'hFFFF_FFFF);
        check_write_read(REG_RAW_CTRL,    CHECK_PATTERNS[i], 32'h000F_3FFF);
        check_write_read(REG_RAW_DATA_LO, CHECK_PATTERNS[i], 32'hFFFF_FFFF);
        check_write_read(REG_RAW_DATA_HI, ~CHECK_PATTERNS[i], 32'hFFFF_FFFF);
        check_write_read(REG_SAT_ADDR,    CHECK_PATTERNS[i], 32'h0000_00FF);
        check_write_read(REG_SAT_DATA_LO, ~CHECK_PATTERNS[i], 32'hFFFF_FFFF);
        check_write_read(REG_SAT_DATA_HI, CHECK_PATTERNS[i], 32'hFFFF_FFFF);
      end
      reg_write(REG_LOCK_THRESH, LOCK_THRESH_RESET);
      reg_write(REG_RAW_CTRL, 32'h0);

      // CTRL.RUN and its status
      check_write_read(REG_CTRL, 32'hFFFF_FFFE, 32'h1);
      expect_reg(REG_STATUS, STATUS_READY, "STATUS with RUN 0");
      check_write_read(REG_CTRL, 32'h0000_0001, 32'h1);
      wait_status(STATUS_RUN, STATUS_RUN, 20, "CTRL.RUN set");
      check_write_read(REG_CTRL, 32'h0, 32'h1);
      wait_status(STATUS_RUN, 32'h0, 20, "CTRL.RUN cleared");

      // read-only registers ignore writes; clear-on-write counters stay 0
      foreach (CHECK_PATTERNS[i]) begin
        reg_write(REG_ID, CHECK_PATTERNS[i]);
        reg_write(REG_STATUS, CHECK_PATTERNS[i] & ~STATUS_MISALIGN);
        reg_write(REG_MEAS_DROPS, CHECK_PATTERNS[i]);
        reg_write(REG_LOOP_LAST, CHECK_PATTERNS[i]);
        reg_write(REG_LOOP_WORST, CHECK_PATTERNS[i]);
        reg_write(REG_REPLAY_WORST, CHECK_PATTERNS[i]);
        reg_write(REG_LOCK_LO, CHECK_PATTERNS[i]);
        reg_write(REG_LOCK_HI, CHECK_PATTERNS[i]);
        reg_write(REG_HO_COUNT, CHECK_PATTERNS[i]);
      end

      // unlisted addresses ignore writes and read 0, and alias nothing
      for (int a = 0; a < 256; a++)
        if (!is_listed(8'(a))) reg_write(8'(a), 32'hFFFF_FFFF);
      reg_write(REG_SAT_ADDR, 32'h0);
      reg_write(REG_SAT_DATA_LO, 32'h0);
      reg_write(REG_SAT_DATA_HI, 32'h0);
      reg_write(REG_RAW_DATA_LO, 32'h0);
      reg_write(REG_RAW_DATA_HI, 32'h0);
      check_reset_values("after writes to read-only and unlisted registers", 1'b1);

      // satellite-state memory through SAT_CMD, every address bit both ways
      for (int i = 0; i < SAT_PATTERN_COUNT; i++) begin
        logic [7:0] addr = sat_pattern_address(i);
        sat_write(int'(addr[3:0]), int'(addr[7:4]), sat_pattern(addr));
      end
      for (int i = 0; i < SAT_PATTERN_COUNT; i++) begin
        logic [7:0] addr = sat_pattern_address(i);
        sat_read(int'(addr[3:0]), int'(addr[7:4]), word);
        if (word !== sat_pattern(addr))
          fail($sformatf("satellite-state word 0x%02x reads 0x%016x, expected 0x%016x", addr, word,
                         sat_pattern(addr)));
        expect_reg(REG_SAT_ADDR, 32'(addr), "SAT_ADDR after a read command");
      end

      // rst_n clears the satellite state and every register
      assert_rst(16);
      clear_session_state();
      wait_cycles(READY_MAX_CYCLES);
      check_reset_values("after rst_n", 1'b0);
      for (int i = 0; i < SAT_PATTERN_COUNT; i++) begin
        logic [7:0] addr = sat_pattern_address(i);
        sat_read(int'(addr[3:0]), int'(addr[7:4]), word);
        if (word !== 64'h0)
          fail($sformatf("satellite-state word 0x%02x reads 0x%016x after rst_n, expected 0", addr, word));
      end

      // sample misalignment: aligned valids leave it alone, a late band sets it, W1C clears it
      load_case("workload");
      find_case_handovers();
      start_play(0, 4);
      wait_play_done();
      wait_cycles(8);
      expect_reg(REG_STATUS, STATUS_READY, "STATUS after aligned samples");
      for (int b = 0; b < 4; b++) begin
        skew_band = b;
        start_play(0, 3);
        wait_play_done();
        wait_cycles(8);
        skew_band = -1;
        expect_reg(REG_STATUS, STATUS_READY | STATUS_MISALIGN, $sformatf("STATUS after band %0d one cycle late", b + 1));
        reg_write(REG_STATUS, 32'hFFFF_FEFF);
        expect_reg(REG_STATUS, STATUS_READY | STATUS_MISALIGN, "STATUS after writing 0 to SMP_MISALIGN");
        reg_write(REG_STATUS, STATUS_MISALIGN);
        expect_reg(REG_STATUS, STATUS_READY, "STATUS after writing 1 to SMP_MISALIGN");
      end
      clear_session_state();

      // tracking with raw writes, satellite-state reads and monitor clears
      first_tracking_block = rec_block(case_meas[0]);
      cut_block   = first_tracking_block + 6;
      last_block  = cut_block + 5;
      cut_channel = 0;
      u_sink.ready_mode = READY_RANDOM;
      play_case(last_block, CHECK_EXACT);
      expected_end = expected_through(last_block);
      play_end = (last_block + 1) * BLOCK_SAMPLES + 1200;
      watchdog_cycles = cycle + longint'(last_block + 3) * BLOCK_CYCLES + 100000;

      // blanking-threshold bytes of every channel and band, other bytes masked off
      wait_sample((first_tracking_block + 1) * BLOCK_SAMPLES + QUIET_SAMPLE + 200);
      for (int c = 0; c < 16; c++)
        raw_write(c, 3, 8'h10, 4'hF, {$urandom, $urandom});
      for (int w = 0; w < 4; w++)
        raw_write(cut_channel, w, 8'h00, 4'hF, {$urandom, $urandom});
      raw_write(1, 3, 8'hFF, 4'h0, 64'h0);
      wait_status(~STATUS_HO_BUSY, STATUS_READY | STATUS_RUN, 1, "STATUS after raw writes");

      // satellite state against the records and lock bits, between rounds
      checked_channels = 0;
      for (int blk = first_tracking_block + 2; blk <= first_tracking_block + 4; blk++) begin
        wait_sample(blk * BLOCK_SAMPLES + QUIET_SAMPLE + 300);
        read_lock_bits(lock_bits);
        for (int c = 0; c < 16; c++) begin
          if (!rec_present[blk - 1][c] || (c % 3) != (blk % 3)) continue;
          check_sat_words(c, blk - 1, lock_bits[4*c +: 4]);
          checked_channels++;
        end
      end
      if (checked_channels == 0)
        fail("no tracked satellite's state was read");

      // LOOP_WORST and REPLAY_WORST cleared by a write, and measuring again a block later
      wait_sample((cut_block - 1) * BLOCK_SAMPLES + QUIET_SAMPLE + 200);
      reg_read(REG_LOOP_LAST, loop_last);
      read_monitors(loop_worst, replay_worst);
      check_monitor_values("before the clear", loop_worst, replay_worst);
      if (loop_last == 0 || loop_last > loop_worst)
        fail($sformatf("LOOP_LAST is %0d, LOOP_WORST %0d", loop_last, loop_worst));
      reg_write(REG_LOOP_WORST, $urandom);
      reg_write(REG_REPLAY_WORST, $urandom);
      expect_reg(REG_LOOP_WORST, 32'h0, "LOOP_WORST after a write");
      expect_reg(REG_REPLAY_WORST, 32'h0, "REPLAY_WORST after a write");
      expect_reg(REG_LOOP_LAST, loop_last, "LOOP_LAST after the monitor clears");
      replay_before = replay_worst;

      // band 1 of one channel switched off by a raw write: its lock falls, the rest tracks on
      wait_sample(cut_block * BLOCK_SAMPLES + QUIET_SAMPLE + 200);
      read_monitors(loop_worst, replay_worst);
      check_monitor_values("a block after the clear", loop_worst, replay_worst);
      if (replay_worst !== replay_before)
        fail($sformatf("REPLAY_WORST is %0d in the block after the clear, %0d before; the slots are fixed",
                       replay_worst, replay_before));
      exclude_from_block[cut_channel] = cut_block;
      raw_write(cut_channel, 3, 8'h0F, 4'b0001, {$urandom, 32'h0});

      // CTRL.RUN cleared in mid-block: the block under replay still reports, nothing after it
      wait_sample((last_block + 1) * BLOCK_SAMPLES + 1000);
      reg_write(REG_CTRL, 32'h0);
      wait_status(~STATUS_HO_BUSY, STATUS_READY, 1, "STATUS after clearing CTRL.RUN");
      wait_play_done();
      wait_records(BLOCK_CYCLES + 4000, 1500);
      poll_enable = 1'b0;
      end_session();
      while (reg_ops_pending != 0 || ho_valid || ho_queue.size() != 0) @(negedge clk);
      check_held_handover(expected_handovers_through(last_block + 1));
      check_lock_records(first_tracking_block + 1, last_block);
      if (!poll_done[last_block] || poll_lock[last_block][4*cut_channel] !== 1'b0)
        fail($sformatf("channel %0d: band 1 still locked %0d blocks after its code was switched off",
                       cut_channel, last_block - cut_block));
      for (int blk = last_block - 1; blk <= last_block; blk++)
        if (rec_present[blk][cut_channel] && rec_ref_band[blk][cut_channel] == 0)
          fail($sformatf("channel %0d block %0d: records still on band 1 after its code was switched off",
                         cut_channel, blk));
      expect_reg(REG_HO_COUNT, 32'(expected_handovers_through(last_block + 1)), "HO_COUNT at the end");
      expect_reg(REG_MEAS_DROPS, 32'h0, "MEAS_DROPS at the end");
    endtask

    // The handover taken in the block that RUN dropped waits for capture: HO_BUSY stays up and
    // HO_COUNT does not count it for longer than a handover takes with capture. The satellites
    // tracked before the gap are then dropped, RUN is set again and the handover ends.
    task automatic check_held_handover(int handovers_expected);
      longint limit;
      int     held;
      if (!ho_waiting_ready) begin
        fail("no handover waits for capture after CTRL.RUN was cleared");
        return;
      end
      held = ho_busy;
      limit = handovers[held].take_cycle + HANDOVER_TIMEOUT + 2000;
      do begin
        expect_reg(REG_STATUS, STATUS_READY | STATUS_HO_BUSY, "STATUS with a handover waiting for capture");
        expect_reg(REG_HO_COUNT, 32'(handovers_expected - 1), "HO_COUNT with a handover waiting for capture");
        wait_cycles(3000);
      end while (cycle < limit);
      if (!ho_waiting_ready)
        fail($sformatf("handover to channel %0d ended while capture was stopped", handovers[held].channel));

      for (int c = 0; c < 16; c++)
        if (c != handovers[held].channel) sat_write(c, 0, 64'h0);
      start_run();
      while (ho_waiting_ready && cycle < limit + HANDOVER_TIMEOUT) @(negedge clk);
      if (ho_waiting_ready)
        fail($sformatf("handover to channel %0d not finished after capture ran again", handovers[held].channel));
      expect_reg(REG_STATUS, STATUS_READY | STATUS_RUN, "STATUS once the held handover has ended");
    endtask

    // Satellite words of a tracked channel, read between rounds
    task automatic check_sat_words(int channel, int last_round, logic [3:0] lock_bits);
      logic [63:0] word;
      logic [63:0] handover;
      handover = case_ho_word[channel];
      sat_read(channel, 0, word);
      if (word[3:0] !== used_mask(channel) || word[7:4] !== lock_bits || word[32] !== handover[53] ||
          word[38:33] !== handover[59:54] || word[43:39] !== handover[52:48] || word[61] !== 1'b1 ||
          word[63:62] !== 2'b00 || word[60:56] !== 5'b0)
        fail($sformatf("channel %0d word 0 is 0x%016x: used 0x%x lock 0x%x system %0d prn %0d search %0d valid %0d, expected used 0x%x lock 0x%x system %0d prn %0d search %0d valid 1",
                       channel, word, word[3:0], word[7:4], word[32], word[38:33], word[43:39], word[61],
                       used_mask(channel), lock_bits, handover[53], handover[59:54], handover[52:48]));
      sat_read(channel, 1, word);
      if (word[31:0] !== rec_value[last_round][channel][1])
        fail($sformatf("channel %0d: F is 0x%08x, the last Doppler record says 0x%08x", channel, word[31:0],
                       rec_value[last_round][channel][1]));
      for (int w = 6; w < 12; w++) begin
        sat_read(channel, w, word);
        if (w < 8 && word !== 64'h0)
          fail($sformatf("channel %0d: satellite word %0d is 0x%016x, expected 0", channel, w, word));
        if (w >= 8 && word !== sat_words[channel][w])
          fail($sformatf("channel %0d: satellite word %0d is 0x%016x, the host wrote 0x%016x", channel, w, word,
                         sat_words[channel][w]));
      end
    endtask

    // Handover word for a satellite tracked on another channel, built from that channel's
    // records of one block (band 1 reference) and advanced to the sample it will be presented with
    function automatic logic [63:0] fresh_word(int source, int target, int from_block, int at_sample);
      logic [31:0] position = rec_value[from_block][source][0];
      logic [31:0] doppler  = rec_value[from_block][source][1];
      longint      rate     = N_RATE_L1 + ((sext32(doppler) * K_SCALE_L1) >>> 24);
      longint      phase    = (longint'(position[30:16]) << 32) + (longint'(position[15:0]) << 16);
      logic [63:0] word     = case_ho_word[source];
      phase = phase + rate * longint'(at_sample - (from_block + 1) * BLOCK_SAMPLES);
      phase = phase % (CA_PERIOD << 32);
      if (phase < 0) phase = phase + (CA_PERIOD << 32);
      word[3:0]   = 4'(target);
      word[13:4]  = 10'(phase >> 22);
      word[23:14] = 10'(phase >> 32);
      word[47:24] = doppler[23:0];
      return word;
    endfunction

    function automatic int sample_at_cycle(longint at_cycle);
      return int'((at_cycle - play_start_cycle) / 3);
    endfunction

    // Satellite words right after a handover, before the channel's next round rewrites them
    task automatic check_sat_after_handover(int index);
      handover_t   h = handovers[index];
      logic [63:0] expected;
      logic [63:0] seen;
      logic [63:0] lock_bits;
      bit          gps = !h.word[53];
      int          c = h.channel;

      expected        = '0;
      expected[3:0]   = used_mask(c);
      expected[7:4]   = gps ? 4'b0001 : 4'b0000;
      expected[10:8]  = gps ? 3'd4 : 3'd0;
      expected[32]    = h.word[53];
      expected[38:33] = h.word[59:54];
      expected[43:39] = h.word[52:48];
      expected[61]    = 1'b1;
      sat_read(c, 0, seen);
      if (seen !== expected)
        fail($sformatf("channel %0d word 0 after its handover is 0x%016x, expected 0x%016x", c, seen, expected));
      read_lock_bits(lock_bits);
      if (lock_bits[4*c +: 4] !== expected[7:4])
        fail($sformatf("channel %0d lock bits 0x%x after its handover, expected 0x%x", c, lock_bits[4*c +: 4],
                       expected[7:4]));
      sat_read(c, 1, seen);
      if (seen !== {32'h0, {8{h.word[47]}}, h.word[47:24]})
        fail($sformatf("channel %0d word 1 after its handover is 0x%016x, expected F 0x%08x", c, seen,
                       {{8{h.word[47]}}, h.word[47:24]}));
      for (int w = 6; w < 8; w++) begin
        sat_read(c, w, seen);
        if (seen !== 64'h0)
          fail($sformatf("channel %0d word %0d after its handover is 0x%016x, expected 0", c, w, seen));
      end
    endtask

    // Moves the satellite of one channel onto another; at_cycle 0 means as soon as the seeds are written
    task automatic add_extra(int source, int target, int at_sample, longint at_cycle, int from_block);
      extra_handover_t x;
      ho_request_t     request;
      int              n_h;

      for (int b = 0; b < 4; b++)
        sat_write(target, 8 + b, sat_words[source][8 + b]);
      if (at_cycle == 0) at_cycle = cycle + 8;
      if ((at_cycle > 0 && at_cycle <= cycle) || (at_cycle < 0 && at_sample <= last_sample))
        fail($sformatf("bench: the handover to channel %0d is set up too late", target));
      n_h = at_cycle > 0 ? sample_at_cycle(at_cycle) : at_sample;

      x.source      = source;
      x.target      = target;
      x.handover    = -1;
      x.first_block = n_h / BLOCK_SAMPLES;
      x.old_doppler = 32'(doppler_in_block(target, from_block));
      extras.push_back(x);
      exclude_from_block[target] = x.first_block;

      request.word      = fresh_word(source, target, from_block, n_h);
      request.at_sample = at_cycle > 0 ? -1 : at_sample;
      request.at_cycle  = at_cycle > 0 ? at_cycle : -1;
      request.on_time   = 1'b1;
      request.from_case = 1'b0;
      ho_queue.push_back(request);
      $display("handover of the satellite on channel %0d to channel %0d at sample %0d: 0x%016x",
               source, target, n_h, request.word);
    endtask

    task automatic wait_extra_taken(int index);
      longint start = cycle;
      while (cycle < start + 3 * BLOCK_CYCLES) begin
        @(negedge clk);
        foreach (handovers[i])
          if (!handovers[i].from_case && handovers[i].channel == extras[index].target &&
              handovers[i].take_cycle >= 0 && handovers[i].present_cycle >= start - 4) begin
            extras[index].handover = i;
            return;
          end
      end
      fail($sformatf("handover to channel %0d never taken", extras[index].target));
    endtask

    function automatic longint doppler_in_block(int channel, int blk);
      if (rec_present[blk][channel]) return sext32(rec_value[blk][channel][1]);
      return sext32({{8{case_ho_word[channel][47]}}, case_ho_word[channel][47:24]});
    endfunction

    // The GPS satellite whose Doppler is farthest from the target's, so the records tell them apart
    function automatic int pick_source(int target, int blk, int taken_mask);
      int     best = -1;
      longint best_gap = -1;
      for (int c = 0; c < 16; c++) begin
        longint gap;
        if (taken_mask[c] || !case_ho_seen[c] || case_ho_word[c][53] || !rec_present[blk][c] ||
            rec_ref_band[blk][c] != 0) continue;
        gap = abs64(doppler_in_block(c, blk) - doppler_in_block(target, blk));
        if (gap > best_gap) begin
          best = c;
          best_gap = gap;
        end
      end
      return best;
    endfunction

    function automatic int c_abs_chips(logic [31:0] a, logic [31:0] b);
      longint pa = (longint'(a[30:16]) << 16) + longint'(a[15:0]);
      longint pb = (longint'(b[30:16]) << 16) + longint'(b[15:0]);
      longint d  = (pa - pb) % (CA_PERIOD << 16);
      if (d < 0) d = d + (CA_PERIOD << 16);
      if (d > (CA_PERIOD << 15)) d = (CA_PERIOD << 16) - d;
      return int'(d);
    endfunction

    // handovers onto channels in use
    task automatic test_handover();
      int          ops_blocks;
      int          first_extra;
      int          last_block;
      int          target_replay;
      int          target_dump;
      int          galileo_target;
      logic [31:0] replay_worst;
      longint      dump_cycle;
      int          source;
      int          taken_mask;

      bring_up(16, 6);
      load_case("workload");
      find_case_handovers();
      ho_noise = 1'b1;
      u_host.idle_noise = 1'b1;

      // the case's handovers up to channel 6, then three more onto channels in use
      ops_blocks    = 8;
      first_extra   = ops_blocks;
      last_block    = first_extra + 6;
      target_replay = 5;
      target_dump   = 6;
      galileo_target = 3;
      if (case_ho_word[galileo_target][53] !== 1'b1 || case_ho_word[target_replay][53] !== 1'b0 ||
          case_ho_word[target_dump][53] !== 1'b0) begin
        fail("the workload case does not have Galileo on channel 3 and GPS on channels 5 and 6");
        return;
      end
      watchdog_cycles = cycle + longint'(last_block + 3) * BLOCK_CYCLES + 100000;
      check_handover_state = 1'b1;
      timed_op_limit = ops_blocks * BLOCK_SAMPLES;
      play_case(last_block, CHECK_EXACT);
      for (int c = target_dump + 1; c < 16; c++) exclude_from_block[c] = 0;

      // into the target's replay: the word arrives while band 4 replays the channel
      wait_sample((first_extra - 1) * BLOCK_SAMPLES + QUIET_SAMPLE + 100);
      reg_read(REG_REPLAY_WORST, replay_worst);
      taken_mask = (1 << target_replay) | (1 << target_dump) | (1 << galileo_target);
      source = pick_source(target_replay, first_extra - 2, taken_mask);
      if (source < 0) begin
        fail("no locked GPS satellite left to hand over");
        return;
      end
      taken_mask |= 1 << source;
      add_extra(source, target_replay, first_extra * BLOCK_SAMPLES + (48 + 576 * target_replay + 288) / 3, -1,
                first_extra - 2);
      wait_extra_taken(0);
      while (ho_waiting_ready) @(negedge clk);

      // 28 cycles after the first beat of the target's band 4 dump, with the estimator on that satellite
      wait_sample((first_extra + 1) * BLOCK_SAMPLES + 100);
      dump_cycle = block_end_cycle[first_extra] + DUMP_AT_PARTITION + longint'(replay_worst) - 2 -
                   576 * (15 - target_dump);
      source = pick_source(target_dump, first_extra - 1, taken_mask);
      if (source < 0) begin
        fail("no locked GPS satellite left to hand over");
        return;
      end
      taken_mask |= 1 << source;
      add_extra(source, target_dump, -1, dump_cycle + 28, first_extra - 1);
      wait_extra_taken(1);
      expect_reg(REG_STATUS, STATUS_READY | STATUS_RUN | STATUS_HO_BUSY, "STATUS during a handover");

      // a GPS satellite onto the Galileo channel, held while the unit is busy
      source = pick_source(galileo_target, first_extra - 1, taken_mask);
      if (source < 0) begin
        fail("no locked GPS satellite left to hand over");
        return;
      end
      add_extra(source, galileo_target, -1, 0, first_extra - 1);
      wait_extra_taken(2);
      if (handovers[extras[2].handover].take_cycle < handovers[extras[1].handover].done_cycle)
        fail("the held handover word was taken before the one in progress had finished");
      while (ho_waiting_ready) @(negedge clk);

      finish_case();
      check_lock_records(1, last_block);
      check_end_state("handover end", case_handovers_before(timed_op_limit) + 3, 1'b1, 0);

      // channels never handed over stay silent
      foreach (excluded_records[i])
        if (rec_sat(excluded_records[i]) > target_dump)
          fail($sformatf("record for a channel never handed over: %s", rec_text(excluded_records[i])));

      // each moved satellite starts from its new Doppler and tracks on its new channel like on its old one
      foreach (extras[i]) begin
        int     s = extras[i].source;
        int     t = extras[i].target;
        longint doppler = sext32({{8{handovers[extras[i].handover].word[47]}}, handovers[extras[i].handover].word[47:24]});
        longint first_doppler = 0;
        bit     found = 1'b0;
        foreach (u_sink.records[r])
          if (!found && u_sink.record_cycles[r] > handovers[extras[i].handover].done_cycle &&
              rec_sat(u_sink.records[r]) == t && rec_type(u_sink.records[r]) == 1) begin
            first_doppler = sext32(u_sink.records[r][31:0]);
            found = 1'b1;
          end
        // F starts at the word's Doppler, and one round with band 1 alone in L moves it by 2 eps, |eps| <= 32767
        if (!found || abs64(first_doppler - doppler) > 65536)
          fail($sformatf("channel %0d: first Doppler record %0d after the handover, the word gave %0d (old satellite %0d)",
                         t, first_doppler, doppler, sext32(extras[i].old_doppler)));
        for (int blk = last_block - 2; blk <= last_block; blk++) begin
          if (!rec_present[blk][t] || rec_ref_band[blk][t] != 0) begin
            fail($sformatf("channel %0d block %0d: no band 1 records for the satellite handed over from channel %0d",
                           t, blk, s));
            continue;
          end
          if (rec_present[blk][s] && c_abs_chips(rec_value[blk][t][0], rec_value[blk][s][0]) > (1 << 16))
            fail($sformatf("channel %0d block %0d: code at 0x%08x, the same satellite on channel %0d at 0x%08x",
                           t, blk, rec_value[blk][t][0], s, rec_value[blk][s][0]));
        end
      end

      // band 4 of the former Galileo channel stays off
      for (int blk = 0; blk <= last_block; blk++)
        if (poll_done[blk] && poll_cycle[blk] > handovers[extras[2].handover].done_cycle &&
            poll_lock[blk][4*galileo_target + 3])
          fail($sformatf("channel %0d: band 4 lock bit set before block %0d, after a GPS handover", galileo_target, blk));
    endtask

    function automatic int case_handovers_before(int limit);
      int count = 0;
      for (int i = 0; i < num_ops; i++)
        if (case_ops[i][95:88] == OP_HANDOVER && case_ops[i][127:96] < 32'(limit)) count++;
      return count;
    endfunction

    // handover mapping on silent bands
    function automatic longint output_period(int family);
      case (family)
        1:       return 1023;
        2:       return 20460;
        3, 4, 5: return 10230;
        default: return 0;
      endcase
    endfunction

    function automatic longint code_rate_of(longint doppler, int band);
      return sext32(32'(N_RATE[band] + ((doppler * K_SCALE[band]) >>> 24)));
    endfunction

    function automatic longint carrier_rate_of(longint doppler, int band);
      return sext32(32'((doppler * R_SCALE[band]) >>> 16));
    endfunction

    function automatic longint doppler_of(logic [63:0] word);
      return longint'(signed'(word[47:24]));
    endfunction

    // Code position at the target sample n_t, in 2^-32 output chips
    function automatic longint mapped_position(logic [63:0] word, int band, int family, longint n_h,
                                               longint n_t);
      longint period = output_period(family) << 32;
      longint p = (longint'(word[23:14]) << 32) + (longint'(word[13:4]) << 22);
      if (band >= 2) p = p * 10 - (longint'(word[52:48]) << 32);
      p = (p + code_rate_of(doppler_of(word), band) * (n_t - n_h)) % period;
      return p < 0 ? p + period : p;
    endfunction

    function automatic logic [63:0] handover_word(int channel, int chip, int fraction, int doppler,
                                                  int search, bit system, int prn);
      return {4'h0, 6'(prn), system, 5'(search), 24'(doppler), 10'(chip), 10'(fraction), 4'(channel)};
    endfunction

    function automatic logic [47:0] record_of(int kind, int channel, int blk, int band, logic [31:0] value);
      return {2'(kind), 4'(channel), 8'(blk), 2'(band), value};
    endfunction

    // Satellite word 0 as the estimator keeps it: used, lock, counts, system, PRN, search, valid
    function automatic logic [63:0] state_word0(logic [3:0] used, logic [3:0] lock, logic [2:0] count [4],
                                                logic [63:0] word, bit valid);
      logic [63:0] state = '0;
      state[3:0] = used;
      state[7:4] = lock;
      for (int b = 0; b < 4; b++) state[8 + 3*b +: 3] = count[b];
      state[32]    = word[53];
      state[38:33] = word[59:54];
      state[43:39] = word[52:48];
      state[61]    = valid;
      return state;
    endfunction

    function automatic silent_sat_t silent_sat(int channel, logic [63:0] word, int at_sample);
      silent_sat_t sat;
      sat.channel = channel;
      foreach (sat.family[b]) begin
        sat.family[b] = 0;
        sat.seed[b]   = '0;
      end
      sat.word         = word;
      sat.at_sample    = at_sample;
      sat.target_block = at_sample / BLOCK_SAMPLES;
      sat.reference    = -1;
      sat.off_block    = MAX_BLOCKS;
      sat.rewrite      = 1'b0;
      return sat;
    endfunction

    function automatic void use_band(ref silent_sat_t sat, input int band, input int family, input logic [26:0] seed);
      sat.family[band] = family;
      sat.seed[band]   = seed;
      if (sat.reference < 0 || band < sat.reference) sat.reference = band;
    endfunction

    function automatic logic [3:0] silent_used(silent_sat_t sat);
      logic [3:0] used = '0;
      if (sat.rewrite) return 4'(1 << sat.reference);
      for (int b = 0; b < 4; b++) used[b] = sat.family[b] != 0;
      return used;
    endfunction

    // Every round is a hit: a GPS handover starts band 1 locked at count 4, and the other used
    // bands count up from 0 and lock at 4. The rewritten satellite starts at 7 on its one band.
    function automatic void silent_lock(silent_sat_t sat, int last_round, output logic [3:0] lock,
                                        output logic [2:0] count [4]);
      logic [3:0] used = silent_used(sat);
      int         rounds = last_round - sat.target_block + 1;
      lock = '0;
      for (int b = 0; b < 4; b++) begin
        int start = sat.rewrite ? (used[b] ? 7 : 0) : ((!sat.word[53] && b == 0) ? 4 : 0);
        int value = used[b] && rounds > 0 ? start + rounds : start;
        count[b] = 3'(value > 7 ? 7 : value);
        lock[b]  = count[b] >= 4;
      end
    endfunction

    function automatic int silent_first_round(silent_sat_t sat);
      logic [3:0] lock;
      logic [2:0] count [4];
      for (int blk = sat.target_block; blk < MAX_BLOCKS; blk++) begin
        silent_lock(sat, blk - 1, lock, count);
        if ((lock & silent_used(sat)) != 0) return blk;
      end
      return MAX_BLOCKS;
    endfunction

    // Records of the silent-band satellites. With zero samples every sum is 0, so with LOCK_THRESH
    // at 0 every round is a hit and the discriminators, tau, iono and eps are 0. F keeps the
    // handover Doppler, the code rate stays N_b + (F K_b >>> 24), and the reference band's position
    // moves by exactly 4096 code rates a block from the mapped one.
    function automatic void expect_silent_records(silent_sat_t sats [$], int last_block);
      num_meas = 0;
      for (int blk = 0; blk <= last_block; blk++)
        foreach (sats[i]) begin
          silent_sat_t sat = sats[i];
          int          b = sat.reference;
          longint      doppler = doppler_of(sat.word);
          longint      period = output_period(sat.family[b]) << 32;
          longint      p;
          logic [31:0] position;
          if (blk < silent_first_round(sat)) continue;
          p = mapped_position(sat.word, b, sat.family[b], sat.at_sample, sat.target_block * BLOCK_SAMPLES);
          p = (p + code_rate_of(doppler, b) * BLOCK_SAMPLES * (blk - sat.target_block + 1)) % period;
          position = blk >= sat.off_block ? 32'h0 : {1'b0, 15'(p >> 32), 16'(p >> 16)};
          case_meas[num_meas++] = record_of(0, sat.channel, blk, b, position);
          case_meas[num_meas++] = record_of(1, sat.channel, blk, b, 32'(doppler));
          case_meas[num_meas++] = record_of(2, sat.channel, blk, b, 32'h0);
        end
    endfunction

    function automatic int handover_index(int channel);
      foreach (handovers[i])
        if (handovers[i].channel == channel && !handovers[i].from_case) return i;
      return -1;
    endfunction

    // Raw write whose RAW_GO is timed by the caller
    task automatic raw_setup(int channel, int word, logic [7:0] bytes, logic [3:0] bands, logic [63:0] data);
      reg_write(REG_RAW_CTRL, {12'h0, bands, 2'b00, bytes, 2'(word), 4'(channel)});
      reg_write(REG_RAW_DATA_LO, data[31:0]);
      reg_write(REG_RAW_DATA_HI, data[63:32]);
    endtask

    // First cycle of a channel's slot in the replay of a block, from the time of its last sample
    function automatic longint slot_start(int blk, int band, int channel);
      return block_end_cycle[blk] + SWAP_DELAY + 16 * band + SLOT_CYCLES * channel;
    endfunction

    // Satellite words of a silent-band satellite after a round: word 0, F and the rates of its
    // used bands, 0 for the others
    task automatic check_silent_words(silent_sat_t sat, int last_round);
      logic [3:0]  used = silent_used(sat);
      logic [3:0]  lock;
      logic [2:0]  count [4];
      logic [63:0] expected;
      logic [63:0] word;
      longint      doppler = doppler_of(sat.word);

      silent_lock(sat, last_round, lock, count);
      sat_read(sat.channel, 0, word);
      expected = state_word0(used, lock, count, sat.word, 1'b1);
      if (word !== expected)
        fail($sformatf("channel %0d word 0 is 0x%016x after round %0d, expected 0x%016x", sat.channel, word,
                       last_round, expected));
      for (int b = 0; b < 4; b++) begin
        if (!used[b] && b != (sat.reference + 1) % 4) continue;
        expected = used[b] ? {32'(code_rate_of(doppler, b)), 32'(carrier_rate_of(doppler, b))} : 64'h0;
        sat_read(sat.channel, 2 + b, word);
        if (word !== expected)
          fail($sformatf("channel %0d word %0d (band %0d rates) is 0x%016x after round %0d, expected 0x%016x",
                         sat.channel, 2 + b, b + 1, word, last_round, expected));
      end
    endtask

    // Satellites on single reference bands with zero samples: L2C on band 4 handed over with
    // sample 0, C/A alone, a three-band satellite whose band 4 is then the only one used, L2C and
    // E5b together, and L2C alone, later switched off by a raw write held behind its own replay.
    // A satellite whose valid bit is 0 but whose used and lock bits are set is skipped.
    task automatic test_silent_mapping();
      silent_sat_t sats [$];
      silent_sat_t sat;
      int          last_block = 11;
      int          check_round = 10;
      int          off = 4;
      int          skipped_channel = 6;
      logic [2:0]  skipped_count [4] = '{7, 0, 0, 0};
      logic [63:0] skipped_word;
      longint      go_cycle;
      logic [31:0] loop_worst;
      logic [63:0] word;
      logic [63:0] lock_bits;
      ho_request_t request;

      bring_up(16, 6);
      watchdog_cycles = cycle + longint'(last_block + 6) * BLOCK_CYCLES + 150000;
      ho_noise = 1'b1;
      check_handover_state = 1'b1;

      // L2C seeded on band 4, word presented with the first sample, so n_h is 0. Its search half
      // width of 21 chips sets the field's top bit, which moves the mapped position by 16 chips.
      sat = silent_sat(1, handover_word(1, 300, 517, 1234567, 21, 1'b0, 21), 0);
      use_band(sat, 3, 2, 27'h4A51C3D);
      sat.target_block = 1;
      sats.push_back(sat);

      // C/A alone: used mask 0001
      sat = silent_sat(2, handover_word(2, 811, 77, -2345678, 0, 1'b0, 22), 2 * BLOCK_SAMPLES + 20);
      use_band(sat, 0, 1, 27'h2C5);
      sats.push_back(sat);

      // C/A, L5 and E5b, mapped in the order 3, 4, 1, then band 4 alone. The L5 run is long, so
      // band 4's hand-off still waits for the generator when band 1's is ready.
      sat = silent_sat(3, handover_word(3, 702, 333, 3456789, 7, 1'b0, 23), 3 * BLOCK_SAMPLES + 20);
      use_band(sat, 0, 1, 27'h1F3);
      use_band(sat, 2, 3, 27'h0A5C);
      use_band(sat, 3, 5, 27'h2B1E);
      sat.reference = 3;
      sat.rewrite   = 1'b1;
      sats.push_back(sat);

      // L2C and E5b: its rate update reaches band 2 early in the next channel's slot
      sat = silent_sat(4, handover_word(4, 433, 190, 765432, 2, 1'b0, 25), 4 * BLOCK_SAMPLES + 20);
      use_band(sat, 1, 2, 27'h5D2E1B7);
      use_band(sat, 3, 5, 27'h1C0D);
      sats.push_back(sat);

      // L2C alone on band 2, switched off from the replay of block last_block
      sat = silent_sat(5, handover_word(5, 95, 900, -987654, 3, 1'b0, 24), 5 * BLOCK_SAMPLES + 20);
      use_band(sat, 1, 2, 27'h1234567);
      sat.off_block = last_block;
      sats.push_back(sat);

      reg_write(REG_LOCK_THRESH, 32'h0);
      foreach (sats[i])
        for (int b = 0; b < 4; b++)
          sat_write(sats[i].channel, 8 + b, {34'h0, 3'(sats[i].family[b]), sats[i].seed[b]});
      skipped_word = state_word0(4'b0001, 4'b0001, skipped_count,
                                 handover_word(skipped_channel, 0, 0, 0, 0, 1'b0, 26), 1'b0);
      sat_write(skipped_channel, 0, skipped_word);

      // zero samples, records predicted
      num_samples = (last_block + 2) * BLOCK_SAMPLES;
      for (int i = 0; i < num_samples; i++) case_smp[i] = '0;
      num_ops = 0;
      init_ops.delete();
      timed_ops.delete();
      bit_exact = 1'b1;
      case_name = "silent bands";
      expect_silent_records(sats, last_block);

      begin_session(CHECK_EXACT, last_block);
      start_run();
      poll_enable = 1'b0;
      foreach (sats[i]) begin
        request.word      = sats[i].word;
        request.at_sample = sats[i].at_sample;
        request.at_cycle  = -1;
        request.on_time   = 1'b1;
        request.from_case = 1'b0;
        ho_queue.push_back(request);
      end
      start_play(0, num_samples);

      // band 4 alone after the three-band handover, before the satellite's first round
      sat = sats[2];
      while (handover_index(sat.channel) < 0 || handovers_checked <= handover_index(sat.channel)) @(negedge clk);
      sat_write(sat.channel, 0, state_word0(4'b1000, 4'b1000, '{0, 0, 0, 7}, sat.word, 1'b1));
      if (last_sample >= (sat.target_block + 1) * BLOCK_SAMPLES + 400)
        fail($sformatf("bench: word 0 of channel %0d rewritten at sample %0d, after the satellite's first round",
                       sat.channel, last_sample));

      // band 2 off: a raw write held in the partition behind the channel's replay, while the rate
      // update of the channel before it arrives on the link
      sat = sats[off];
      raw_setup(sat.channel, 3, 8'h0F, 4'b0010, 64'h0);
      wait_sample(last_block * BLOCK_SAMPLES + 20);
      reg_write(REG_LOOP_WORST, 32'h0);
      while (cycle < slot_start(last_block - 1, 1, sat.channel) + 14 - RAW_LEAD) @(negedge clk);
      reg_write(REG_RAW_GO, 32'h0);
      go_cycle = cycle;
      while (cycle < slot_start(last_block - 1, 1, sat.channel) + SLOT_CYCLES) @(negedge clk);
      reg_read(REG_LOOP_WORST, loop_worst);
      $display("silent bands: raw write acknowledged %0d cycles after channel %0d's slot start, LOOP_WORST %0d",
               go_cycle - slot_start(last_block - 1, 1, sat.channel), sat.channel, loop_worst);
      if (loop_worst < 300)
        fail($sformatf("LOOP_WORST is %0d: the rate update of channel %0d did not wait behind the raw write held for channel %0d",
                       loop_worst, sats[off - 1].channel, sat.channel));

      // lock bits and satellite words between the rounds
      wait_sample(last_block * BLOCK_SAMPLES + 1300);
      read_lock_bits(lock_bits);
      foreach (sats[i]) begin
        logic [3:0] lock;
        logic [2:0] count [4];
        silent_lock(sats[i], check_round, lock, count);
        if (lock_bits[4*sats[i].channel +: 4] !== lock)
          fail($sformatf("channel %0d: lock bits 0x%x after round %0d, expected 0x%x", sats[i].channel,
                         lock_bits[4*sats[i].channel +: 4], check_round, lock));
        check_silent_words(sats[i], check_round);
      end
      if (lock_bits[4*skipped_channel +: 4] !== 4'b0001)
        fail($sformatf("channel %0d with valid 0: lock bits 0x%x, expected 0x1 as written", skipped_channel,
                       lock_bits[4*skipped_channel +: 4]));
      sat_read(skipped_channel, 0, word);
      if (word !== skipped_word)
        fail($sformatf("channel %0d with valid 0: word 0 is 0x%016x, expected 0x%016x as written", skipped_channel,
                       word, skipped_word));
      sat_read(skipped_channel, 2, word);
      if (word !== 64'h0)
        fail($sformatf("channel %0d with valid 0: band 1 rates 0x%016x, expected none", skipped_channel, word));
      if (last_sample >= (last_block + 1) * BLOCK_SAMPLES)
        fail($sformatf("bench: satellite words read until sample %0d, into the next rounds", last_sample));

      // every expected record, nothing more
      while (records_outstanding() != 0 && last_sample < (last_block + 1) * BLOCK_SAMPLES + 1800) @(negedge clk);
      end_session();
      $display("silent bands: %0d records checked", records_checked);
      foreach (sats[i]) begin
        int h = handover_index(sats[i].channel);
        if (h < 0 || handovers[h].take_cycle < 0 || handovers[h].take_cycle > handovers[h].present_cycle + 4)
          fail($sformatf("bench: handover to channel %0d not taken when presented", sats[i].channel));
      end
      expect_reg(REG_HO_COUNT, 32'(sats.size()), "HO_COUNT after the silent run");

      test_aid_link_reset(last_block);
    endtask

    // rst_n while band 1's aiding link holds a raw write behind a busy partition: the record is
    // dropped, so the channel it names stays off after the state is cleared
    task automatic test_aid_link_reset(int replay_block);
      int          held_channel = 13;
      int          lost_channel = 9;
      logic [2:0]  counts [4] = '{7, 0, 0, 0};
      logic [63:0] word;
      longint      first_go;
      longint      second_go;
      longint      reset_cycle;

      raw_setup(held_channel, 3, 8'h0F, 4'b0001, {34'h0, 3'd1, 27'h3A5});
      if (cycle > slot_start(replay_block, 0, held_channel) - RAW_LEAD)
        fail($sformatf("bench: channel %0d's slot has begun before its raw write", held_channel));
      while (cycle < slot_start(replay_block, 0, held_channel) + 40 - RAW_LEAD) @(negedge clk);
      reg_write(REG_RAW_GO, 32'h0);
      first_go = cycle;
      reg_write(REG_RAW_CTRL, {12'h0, 4'b0001, 2'b00, 8'h0F, 2'd3, 4'(lost_channel)});
      fork
        begin
          reg_write(REG_RAW_GO, 32'h0);
          second_go = cycle;
        end
        begin
          while (cycle < first_go + 250) @(negedge clk);
          reset_cycle = cycle;
          assert_rst(8);
        end
      join
      $display("aiding link reset: first raw write at cycle %0d, rst_n at %0d, second acknowledged at %0d",
               first_go - slot_start(replay_block, 0, held_channel), reset_cycle - slot_start(replay_block, 0, held_channel),
               second_go - slot_start(replay_block, 0, held_channel));
      if (second_go < reset_cycle)
        fail($sformatf("bench: the second raw write to band 1 was taken at cycle %0d, before rst_n at %0d", second_go,
                       reset_cycle));
      play_on = 1'b0;
      wait_cycles(READY_MAX_CYCLES);
      clear_session_state();
      ho_completed = 0;
      expect_reg(REG_STATUS, STATUS_READY, "STATUS after rst_n with a raw write on the link");

      // the lost channel as a locked band 1 satellite of its own
      word = handover_word(lost_channel, 0, 0, 0, 0, 1'b0, 30);
      sat_write(lost_channel, 0, state_word0(4'b0001, 4'b0001, counts, word, 1'b1));
      num_meas = 0;
      for (int kind = 0; kind < 3; kind++) case_meas[num_meas++] = record_of(kind, lost_channel, 0, 0, 32'h0);
      begin_session(CHECK_EXACT, 0);
      start_run();
      start_play(0, BLOCK_SAMPLES);
      wait_play_done();
      wait_records(BLOCK_CYCLES, 600);
      end_session();
      $display("aiding link reset: %0d records checked", records_checked);
      reg_write(REG_CTRL, 32'h0);
    endtask

    // RUN change of a case while the samples are held back, so that the sample numbers stay
    // exact; busy is the HO_BUSY expected once the change shows in STATUS
    task automatic change_run(bit run, bit busy);
      logic [31:0] status;
      reg_write(REG_CTRL, 32'(run));
      for (int i = 0; i < 20; i++) begin
        reg_read(REG_STATUS, status);
        if (status[0] == run) break;
      end
      if (status[0] != run)
        fail($sformatf("CTRL.RUN %0d not applied, STATUS 0x%08x", run, status));
      if (status[2] != busy)
        fail($sformatf("STATUS 0x%08x once RUN %0d is applied, expected HO_BUSY %0d", status, run, busy));
      run_change_cycles.push_back(cycle);
      $display("capture gap: RUN %0d applied before sample %0d at cycle %0d, STATUS 0x%08x", run, play_index,
               cycle, status);
    endtask

    // One satellite handed over across a capture gap, its records bit for bit against the model.
    // replayed is the block that RUN clears after, while the handover still maps for it, or -1.
    task automatic test_gap_case(string name, int replayed);
      int          channel;
      logic [63:0] lock_bits;
      logic [63:0] expected_lock;
      longint      replay_slot;

      bring_up(16, 6);
      load_case(name);
      find_case_handovers();
      watchdog_cycles = cycle + longint'(num_samples) * 3 + 150000;
      ho_noise = 1'b1;
      u_host.idle_noise = 1'b1;
      check_handover_state = 1'b1;
      ho_completed = 0;
      run_change_cycles.delete();
      channel = -1;
      foreach (case_ho_seen[c])
        if (case_ho_seen[c]) channel = c;

      begin_session(CHECK_EXACT, MAX_BLOCKS - 1);
      run_init_ops();
      poll_enable = 1'b0;
      held_polls = 0;
      held_poll_enable = 1'b1;
      start_play(0, num_samples);
      wait_play_done();
      wait_records(BLOCK_CYCLES + 4000, 1500);
      end_session();
      while (ho_valid || ho_waiting_ready || ho_queue.size() != 0 || run_changes.size() != 0 || run_hold)
        @(negedge clk);
      held_poll_enable = 1'b0;

      $display("capture gap %s: %0d records checked, STATUS and HO_COUNT read %0d times while the handover was held",
               name, records_checked, held_polls);
      if (held_polls == 0)
        fail($sformatf("case %s: STATUS never read while the handover was held", name));
      if (records_checked != num_meas)
        fail($sformatf("case %s: %0d of %0d records checked", name, records_checked, num_meas));
      if (run_change_cycles.size() == 0)
        fail($sformatf("case %s changes CTRL.RUN nowhere", name));
      else if (handovers[ho_link].done_cycle <= run_change_cycles[run_change_cycles.size() - 1])
        fail($sformatf("handover to channel %0d ended at cycle %0d, before capture ran again at cycle %0d",
                       channel, handovers[ho_link].done_cycle, run_change_cycles[run_change_cycles.size() - 1]));

      // The mapping for a block that was captured whole before RUN fell is done again only after
      // that block's replay has sent the channel's band-4 dump.
      if (replayed >= 0) begin
        replay_slot = slot_start(replayed, 3, channel);
        if (handovers[ho_link].done_cycle <= replay_slot)
          fail($sformatf("handover to channel %0d ended at cycle %0d, before the band-4 slot of block %0d's replay at cycle %0d",
                         channel, handovers[ho_link].done_cycle, replayed, replay_slot));
      end

      // band 1 of the handed-over satellite locked, nothing else
      read_lock_bits(lock_bits);
      expected_lock = 64'h1 << (4 * channel);
      if (lock_bits !== expected_lock)
        fail($sformatf("lock bits 0x%016x after case %s, expected 0x%016x", lock_bits, name, expected_lock));
      check_end_state({name, " end"}, 1, 1'b1, 0);
      while (handovers_checked < handovers.size()) @(negedge clk);
      check_handover_state = 1'b0;
      reg_write(REG_CTRL, 32'h0);
    endtask

    // Handovers across a capture gap: taken while RUN is 0, RUN cleared while the handover waits
    // for its dump (the dump in the gap, or after it), cleared while the mapping runs, and
    // cleared after the target block was captured whole but before its mapping ended, with a
    // short and a long gap. The bench stops presenting samples while it changes RUN and resumes
    // once STATUS.RUN shows the change, so every sample number of the case is exact.
    task automatic test_capture_gap();
      // A fixed-size string array here crashes the Verilator build at run time, so queues are used.
      string names [$] = '{"gap_stopped", "gap_waiting", "gap_short", "gap_mapping", "gap_replay_short",
                           "gap_replay_long"};
      int    replayed [$] = '{-1, -1, -1, -1, 1, 1};
      string only;
      if (!$value$plusargs("case=%s", only)) only = "";
      foreach (names[i])
        if (only == "" || only == names[i]) test_gap_case(names[i], replayed[i]);
    endtask

    // lane datapath against a model of one channel

    function automatic longint wrap32(longint value);
      return sext32(32'(value));
    endfunction

    function automatic longint sat16_of(longint value);
      return value > 32767 ? 32767 : (value < -32768 ? -32768 : value);
    endfunction

    function automatic int msb_of(longint value);
      int position = 0;
      for (int i = 1; i < 63; i++)
        if (value >= (longint'(1) << i)) position = i;
      return position;
    endfunction

    // L2C register after a number of Galois steps from its seed
    function automatic logic [26:0] l2c_state(logic [26:0] seed, int steps);
      logic [26:0] state = seed;
      repeat (steps) begin
        logic out = state[26];
        state = {state[25:0], out} ^ (out ? L2C_TAPS : 27'h0);
      end
      return state;
    endfunction

    function automatic void make_cm_code(int band, logic [26:0] seed);
      logic [26:0] state = seed;
      for (int k = 0; k < CM_CHIPS; k++) begin
        cm_code[band][k] = state[26];
        state = l2c_state(state, 1);
      end
    endfunction

    // Output chip m of an L2C code: CM chips at even m, empty CL slots at odd m
    function automatic int l2c_chip(int band, longint m);
      longint index = m % L2C_PERIOD;
      if (index < 0) index += L2C_PERIOD;
      if (index % 2 != 0) return 0;
      return cm_code[band][index / 2] ? -1 : 1;
    endfunction

    // One block of a channel with an L2C code, then the round of a satellite locked on that band
    // alone: tau = dc S_b, iono = 0 and eps = (E_b dp) >>> 12.
    function automatic void model_lane_round(ref lane_sat_t sat, input int blk);
      longint sums [6] = '{0, 0, 0, 0, 0, 0};
      longint part [6];
      longint total;
      longint pe, pl, pp, cross_power;
      longint dc, dp, tau, eps, common, code_aid, phase_aid;
      int     shift;
      int     b = sat.band;

      for (int s = 0; s < BLOCK_SAMPLES; s++) begin
        logic [7:0]  sample = case_smp[blk * BLOCK_SAMPLES + s][8*b +: 8];
        logic [31:0] theta = sat.theta + 32'(s) * sat.omega;
        int          in_phase = int'(signed'(sample[3:0]));
        int          quadrature = int'(signed'(sample[7:4]));
        int          wiped_i = in_phase * CARRIER_COS[theta[31:27]] + quadrature * CARRIER_SIN[theta[31:27]];
        int          wiped_q = quadrature * CARRIER_COS[theta[31:27]] - in_phase * CARRIER_SIN[theta[31:27]];
        longint      p = longint'(sat.phi) + longint'(s) * longint'(sat.rate);
        longint      early = sat.chip + ((p + (longint'(1) << 31)) >>> 32);
        int          early_chip = l2c_chip(b, early);
        int          prompt_chip = l2c_chip(b, sat.chip + (p >>> 32));
        int          late_chip = l2c_chip(b, early - 1);
        sums[0] += early_chip * wiped_i;
        sums[1] += early_chip * wiped_q;
        sums[2] += prompt_chip * wiped_i;
        sums[3] += prompt_chip * wiped_q;
        sums[4] += late_chip * wiped_i;
        sums[5] += late_chip * wiped_q;
      end

      // position of the first sample after the block
      total = longint'(sat.phi) + longint'(BLOCK_SAMPLES) * longint'(sat.rate);
      sat.chip  = (sat.chip + (total >>> 32)) % L2C_PERIOD;
      sat.phi   = 32'(total);
      sat.theta = sat.theta + 32'(BLOCK_SAMPLES) * sat.omega;

      // discriminators
      foreach (part[i]) part[i] = sums[i] >>> 5;
      pe = part[0] * part[0] + part[1] * part[1];
      pl = part[4] * part[4] + part[5] * part[5];
      pp = part[2] * part[2] + part[3] * part[3];
      cross_power = part[2] * part[3];
      shift = msb_of(pp) > 14 ? msb_of(pp) - 14 : 0;
      dc = sat16_of((pe - pl) >>> shift);
      dp = sat16_of(cross_power >>> shift);

      // loop filters and rates
      tau = dc * S_SCALE[b];
      eps = (E_SCALE[b] * dp) >>> 12;
      sat.doppler = wrap32(sat.doppler + wrap32(eps <<< 1));
      common      = wrap32(sat.doppler + wrap32(eps <<< 3));
      code_aid    = wrap32((tau * (S_SCALE[b] == 1 ? 4096 : 410)) >>> 10);
      phase_aid   = wrap32((dp - ((eps * R_SCALE[b]) >>> 16)) <<< 2);
      sat.omega   = 32'(((common * R_SCALE[b]) >>> 16) + phase_aid);
      sat.rate    = 32'(N_RATE[b] + ((sat.doppler * K_SCALE[b]) >>> 24) + code_aid);

      case_meas[num_meas++] = record_of(0, sat.channel, blk, b, {1'b0, 15'(sat.chip), sat.phi[31:16]});
      case_meas[num_meas++] = record_of(1, sat.channel, blk, b, 32'(sat.doppler));
      case_meas[num_meas++] = record_of(2, sat.channel, blk, b, {16'h0, 16'(sat16_of(tau))});
    endfunction

    // Channel state of a lane-run channel, written by raw writes: carrier and code NCOs, the code
    // register and window of the chips around the first sample, and the L2C count and half whose
    // output chip count 2 cnt - half is the chip after the window
    task automatic write_lane_state(lane_sat_t sat);
      logic [9:0] window = '0;
      longint     count_out = sat.chip + 4;
      longint     count = (count_out + 1) / 2;
      for (int j = 0; j < 5; j++) begin
        int chip = l2c_chip(sat.band, sat.chip - 1 + j);
        window[2*j]     = chip < 0;
        window[2*j + 1] = chip == 0;
      end
      raw_write(sat.channel, 0, 8'hFF, 4'(1 << sat.band), {sat.omega, sat.theta});
      raw_write(sat.channel, 1, 8'hFF, 4'(1 << sat.band), {sat.rate, sat.phi});
      raw_write(sat.channel, 2, 8'hFF, 4'(1 << sat.band), {window, 27'h0, l2c_state(sat.seed, int'(count))});
      raw_write(sat.channel, 3, 8'hFF, 4'(1 << sat.band),
                {9'h0, 1'(count_out % 2), 14'(count), 8'h0, 2'b00, 3'd2, sat.seed});
    endtask

    // Random samples on all bands, one L2C satellite per band on raw-written state, replayed and
    // closed through the estimator for a few blocks. The first block's code rates and phases stress
    // the lanes: two or three chips a word on band 2, lane 7 a 32nd of a chip short of a half-chip
    // boundary on band 1 and lane 3 just short of one on band 4.
    task automatic test_lane_model();
      lane_sat_t   sats [4];
      lane_sat_t   model [4];
      int          blocks = 4;
      int          change_block = 2;
      logic [31:0] new_phase = 32'h9E37_79B9;
      logic [2:0]  counts [4];
      logic [63:0] word;

      bring_up(16, 6);
      watchdog_cycles = cycle + longint'(blocks + 3) * BLOCK_CYCLES + 100000;
      u_host.idle_noise = 1'b1;

      for (int b = 0; b < 4; b++) begin
        sats[b].channel = 3 * b + 3;
        sats[b].band    = b;
        sats[b].theta   = $urandom;
        sats[b].omega   = $urandom_range(0, 32'h0FFF_FFFF) - 32'h0800_0000;
        sats[b].phi     = $urandom;
        sats[b].rate    = $urandom_range(32'h0100_0000, 32'h5B6D_B6DB);
        sats[b].chip    = 2 * longint'($urandom_range(3, 1000)) - longint'($urandom_range(0, 1)) - 4;
        sats[b].doppler = longint'($urandom_range(0, 32'h00FF_FFFF)) - 32'h0080_0000;
        sats[b].seed    = 27'($urandom_range(1, 27'h7FF_FFFF));
        make_cm_code(b, sats[b].seed);
      end
      sats[0].rate = 32'h2000_0000;
      sats[0].phi  = 32'h8000_0000 - 32'h0800_0000 - 7 * 32'h2000_0000;
      sats[1].rate = 32'h5800_0000;
      sats[3].rate = 32'h4000_0000;
      sats[3].phi  = 32'h8000_0000 - 3 * 32'h4000_0000 - 32'd100;

      // samples and the expected records
      num_samples = blocks * BLOCK_SAMPLES;
      for (int i = 0; i < num_samples; i++) case_smp[i] = $urandom;
      num_ops = 0;
      init_ops.delete();
      timed_ops.delete();
      bit_exact = 1'b1;
      case_name = "lane model";
      model = sats;
      num_meas = 0;
      for (int blk = 0; blk < blocks; blk++)
        for (int b = 0; b < 4; b++) begin
          if (b == 3 && blk == change_block) model[b].phi = new_phase;
          model_lane_round(model[b], blk);
        end

      // state, satellites locked on their band alone, every round a hit
      reg_write(REG_LOCK_THRESH, 32'h0);
      foreach (sats[b]) begin
        foreach (counts[i]) counts[i] = i == b ? 3'd7 : 3'd0;
        write_lane_state(sats[b]);
        sat_write(sats[b].channel, 1, {32'h0, 32'(sats[b].doppler)});
        word = handover_word(sats[b].channel, 0, 0, 0, 0, 1'b0, 40 + b);
        sat_write(sats[b].channel, 0, state_word0(4'(1 << b), 4'(1 << b), counts, word, 1'b1));
      end

      begin_session(CHECK_EXACT, blocks - 1);
      start_run();
      poll_enable = 1'b0;
      start_play(0, num_samples);

      // code phase of band 4 rewritten while its channel is under replay: it lands after the
      // write-back and acts from the next replay
      raw_setup(sats[3].channel, 1, 8'h0F, 4'b1000, {32'h0, new_phase});
      wait_sample(change_block * BLOCK_SAMPLES + 20);
      while (cycle < slot_start(change_block - 1, 3, sats[3].channel) + 100 - RAW_LEAD) @(negedge clk);
      reg_write(REG_RAW_GO, 32'h0);

      wait_play_done();
      wait_records(BLOCK_CYCLES + 4000, 1500);
      end_session();
      $display("lane model: %0d records checked", records_checked);
      reg_write(REG_CTRL, 32'h0);
    endtask

  endclass

  bench_procedures proc = new();

  // lock bits between the rounds of consecutive blocks
  initial begin
    forever begin
      int          blk;
      logic [63:0] bits;
      while (poll_queue.size() == 0) @(negedge clk);
      begin
        blk = poll_queue.pop_front();
        if (poll_enable && blk < MAX_BLOCKS) begin
          poll_cycle[blk] = cycle;
          proc.read_lock_bits(bits);
          poll_lock[blk] = bits;
          poll_done[blk] = 1'b1;
          for (int c = 0; c < 16; c++)
            for (int b = 0; b < 4; b++)
              if (bits[4*c + b]) lock_seen_ever[c][b] = 1'b1;
        end
      end
    end
  end

  // RUN changes of a case
  initial begin
    forever begin
      logic [1:0] change;
      while (run_changes.size() == 0) @(negedge clk);
      change = run_changes.pop_front();
      proc.change_run(change[0], change[1]);
      run_hold = 1'b0;
    end
  end

  // STATUS and HO_COUNT while a gap case's handover is held. A result counts only if ho_ready
  // is still 0 a while after the read, because the read samples the registers some cycles before
  // its acknowledge. No poll starts shortly before a RUN change, whose write must not wait
  // behind it.
  initial begin
    forever begin
      logic [31:0] status;
      logic [31:0] count;
      @(negedge clk);
      if (held_poll_enable && ho_waiting_ready && !run_hold && !run_change_near()) begin
        reg_read(REG_STATUS, status);
        reg_read(REG_HO_COUNT, count);
        proc.wait_cycles(HELD_POLL_SETTLE);
        if (ho_waiting_ready) begin
          held_polls++;
          if (!status[2] || count !== 32'(ho_completed))
            fail($sformatf("STATUS 0x%08x and HO_COUNT %0d while the handover to channel %0d is held, expected HO_BUSY 1 and %0d",
                           status, count, handovers[ho_busy].channel, ho_completed));
        end
        proc.wait_cycles(HELD_POLL_CYCLES);
      end
    end
  end

  // satellite state right after each handover
  initial begin
    forever begin
      @(negedge clk);
      if (check_handover_state && handovers_checked < handovers.size() &&
          handovers[handovers_checked].done_cycle >= 0) begin
        proc.check_sat_after_handover(handovers_checked);
        handovers_checked++;
      end
    end
  end

  initial begin
    wait (cycle > 0);
    while (cycle < watchdog_cycles) @(negedge clk);
    fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
    proc.finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($value$plusargs("max_errors=%d", max_errors));
    case (test_name)
      "workload":   proc.test_workload();
      "l2c_search": proc.test_case_run("l2c_search");
      "galileo":    proc.test_case_run("galileo");
      "phase":      proc.test_case_run("phase");
      "meas_stall": proc.test_meas_stall();
      "handover": begin
        proc.test_silent_mapping();
        proc.test_handover();
      end
      "resets":     proc.test_resets();
      "rst_access": proc.test_rst_access();
      "capture_gap": proc.test_capture_gap();
      "registers": begin
        proc.test_registers();
        proc.test_lane_model();
      end
      default: begin
        test_name = "bench";
        fail($sformatf("unknown or missing +test= (%s)", test_name));
      end
    endcase
    proc.finish_run();
  end

endmodule
