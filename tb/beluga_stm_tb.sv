module beluga_stm_tb #(
  parameter int WINDOW_SLOTS = 24              // WINDOW_DEPTH of the block
);

  import bstm_model_pkg::*;

  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL       = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h008;
  localparam logic [11:0] ADDRESS_ERROR      = 12'h00C;
  localparam logic [11:0] ADDRESS_HIT        = 12'h010;
  localparam logic [11:0] ADDRESS_UNEXPECTED = 12'h014;
  localparam logic [11:0] ADDRESS_LATE       = 12'h018;
  localparam logic [11:0] ADDRESS_RELEASE    = 12'h01C;
  localparam logic [11:0] ADDRESS_CNT_INDEX  = 12'h020;
  localparam logic [11:0] ADDRESS_CNT_VALUE  = 12'h024;

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam int CORE_RESET_CYCLES = 8;        // minimum rst_n length in clk cycles
  localparam int AXI_RESET_CYCLES  = 4;        // minimum axi_rst_n length in clk_axi cycles
  localparam int RESET_ACTS_CYCLES = 4;
  localparam int CLEAR_CYCLES      = 256;
  localparam int HIT_LATENCY       = 6;
  localparam int COMPACTION_CYCLES = 1100;     // a whole-list compaction runs up to about 512 cycles

  // CLOCKS
  real    period_ns;
  real    high_ns;
  real    low_ns;
  logic   clk;
  logic   clk_axi;
  longint cycle;                               // index of the clk edge being sampled
  longint axi_cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    clk     = 1'b0;
    clk_axi = 1'b0;
    forever begin
      #(low_ns);
      clk     = 1'b1;
      clk_axi = ~clk_axi;
      #(high_ns);
      clk     = 1'b0;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial axi_cycle = 0;
  always @(posedge clk_axi) axi_cycle <= axi_cycle + 1;

  // Even core edges are the ones shared with clk_axi
  function automatic bit shared_edge(longint edge_index);
    return edge_index[0] == 1'b0;
  endfunction

  // DUT
  logic         rst_n;
  logic         axi_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         hdr_valid;
  logic [127:0] hdr_data;
  logic         hdr_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready;
  logic         cmd_valid;
  logic [255:0] cmd_data;
  logic         cmd_ready;
  logic         cnt_valid;
  logic [63:0]  cnt_data;
  logic         cnt_ready;
  logic         tx_valid;
  logic [127:0] tx_data;
  logic         tx_ready;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  beluga_stm dut (.*);

  // PINS SET BY THE SEQUENCES
  // The sequences set the reset and AXI pins through these copies, and the
  // process below puts them on the pins. Verilator does not re-evaluate
  // combinational logic after a class task writes a module variable, so a
  // netlist whose gates read such a pin would see it a clock late.
  logic         core_reset_level = 1'b0;
  logic         axi_reset_level  = 1'b0;
  logic         master_awvalid   = 1'b0;
  logic [11:0]  master_awaddr    = 12'd0;
  logic         master_wvalid    = 1'b0;
  logic [31:0]  master_wdata     = 32'd0;
  logic [3:0]   master_wstrb     = 4'd0;
  logic         master_bready    = 1'b0;
  logic         master_arvalid   = 1'b0;
  logic [11:0]  master_araddr    = 12'd0;
  logic         master_rready    = 1'b0;
  event         pins_changed;

  always @(pins_changed) begin
    rst_n         = core_reset_level;
    axi_rst_n     = axi_reset_level;
    s_axi_awvalid = master_awvalid;
    s_axi_awaddr  = master_awaddr;
    s_axi_wvalid  = master_wvalid;
    s_axi_wdata   = master_wdata;
    s_axi_wstrb   = master_wstrb;
    s_axi_bready  = master_bready;
    s_axi_arvalid = master_arvalid;
    s_axi_araddr  = master_araddr;
    s_axi_rready  = master_rready;
  end

  // RUN STATE
  string      test_name;
  int         seed;
  bstm_model  model;
  longint     cycle_limit;
  longint     last_activity;
  bit         finished;
  longint     watch_from;                    // outputs mean nothing until the first reset acts

  function automatic void fail(string message);
    model.fail($sformatf("cycle %0d: %s", cycle, message));
    $display("[%0d] FAIL %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (model.failure_count != 0) begin
      $display("%0d check(s) failed; the first ones:", model.failure_count);
      foreach (model.failures[i])
        $display("  %s", model.failures[i]);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // PORT AGENTS
  typedef struct {
    logic [127:0] data;
    longint       not_before;                // earliest transfer edge
    int           ticket;
  } header_item_t;

  typedef struct {
    logic [255:0] data;
    longint       not_before;
    int           ticket;
  } command_item_t;

  typedef struct {
    logic [63:0]  data;
    longint       not_before;
    int           ticket;
  } update_item_t;

  typedef struct {
    logic [63:0]  data;
    longint       cycle;
  } result_record_t;

  header_item_t   header_queue[$];
  command_item_t  command_queue[$];
  update_item_t   update_queue[$];
  bit             header_on_bus;
  bit             command_on_bus;
  bit             update_on_bus;
  int             header_gap_pct;
  int             command_gap_pct;
  int             update_gap_pct;
  int             result_ready_pct;
  int             send_ready_pct;
  int             axi_ready_pct;
  int             next_ticket;
  longint         transfer_cycle [int];      // by ticket
  longint         header_cycle_by_id [int];  // by message id
  int             header_result_of [int];    // result_log index of a header's hit or unexpected result
  int             late_result_of [int];      // result_log index of a stored header's late match
  result_record_t result_log[$];
  int unsigned    header_transfers;
  int unsigned    command_transfers;
  int unsigned    update_transfers;
  int unsigned    result_transfers;
  int unsigned    send_transfers;
  int unsigned    next_message_id;
  bit             handle_taken [2048];
  bit             handle_targeted [2048];    // a random header already aims at this receive
  logic [10:0]    freed_handle;
  bit             result_waiting;
  logic [63:0]    result_waiting_data;
  bit             send_waiting;
  logic [127:0]   send_waiting_data;

  // Reset windows in which the core ports must be held off
  bit             core_pin_low;
  longint         core_fall_edge;
  longint         core_rise_edge;
  bit             core_up_reported;
  bit             core_hold_reported;
  longint         command_block_from;        // commands stop after CTRL.cmd_enable falls
  bit             axi_pin_low;
  longint         axi_fall_edge;
  longint         axi_rise_edge;
  bit             axi_hold_reported;

  function automatic bit core_held(longint edge_index);
    if (core_fall_edge < 0 || edge_index < core_fall_edge + RESET_ACTS_CYCLES)
      return 0;
    return core_pin_low || edge_index <= core_rise_edge + CLEAR_CYCLES;
  endfunction

  function automatic bit core_in_reset_window(longint edge_index);
    if (core_fall_edge < 0 || edge_index < core_fall_edge)
      return 0;
    return core_pin_low || edge_index <= core_rise_edge + CLEAR_CYCLES;
  endfunction

  function automatic bit axi_held(longint edge_index);
    if (axi_fall_edge < 0 || edge_index < axi_fall_edge + RESET_ACTS_CYCLES)
      return 0;
    return axi_pin_low || edge_index <= axi_rise_edge + 2;
  endfunction

  function automatic string bench_state();
    return $sformatf("hdr %b/%b, cmd %b/%b, cnt %b/%b, res %b/%b, tx %b/%b; bench holds %0d headers, %0d commands, %0d updates; model: %0d results due, %0d active, %0d not yet sequenced, %0d stored, %0d sends due, %0d queued posts",
                     hdr_valid, hdr_ready, cmd_valid, cmd_ready, cnt_valid, cnt_ready, res_valid, res_ready,
                     tx_valid, tx_ready, header_queue.size(), command_queue.size(), update_queue.size(),
                     model.arrived.size(), model.active.size(), model.pending_receives(), model.stored.size(),
                     model.unsent_sends(), model.queued_posts());
  endfunction

  function automatic void hold_violation(string what);
    if (!core_hold_reported)
      fail($sformatf("%s while the core is in reset or clearing (pin fell before edge %0d, rose before edge %0d)",
                     what, core_fall_edge, core_pin_low ? -1 : core_rise_edge));
    core_hold_reported = 1;
  endfunction

  function automatic void recount_handles();
    for (int h = 0; h < 2048; h++) begin
      handle_taken[h]    = 0;
      handle_targeted[h] = 0;
    end
    foreach (command_queue[i])
      handle_taken[command_queue[i].data[54:44]] = 1;
    model.freed_handles.delete();
  endfunction

  always @(posedge clk) begin
    if (!finished && watch_from >= 0 && cycle >= watch_from) begin

      // Results and sends first, since they were decided before this edge
      if (res_valid && res_ready) begin
        if (core_held(cycle))
          hold_violation("result transferred");
        model.result(res_data, cycle);
        result_log.push_back('{res_data, cycle});
        if (res_data[1:0] == RESULT_LATE)
          late_result_of[res_data[36:13]] = result_log.size() - 1;
        else
          header_result_of[res_data[36:13]] = result_log.size() - 1;
        result_transfers++;
        last_activity = cycle;
      end
      if (result_waiting && !core_in_reset_window(cycle) &&
          (!res_valid || res_data !== result_waiting_data))
        fail($sformatf("res_valid or res_data changed before the transfer (held %h)", result_waiting_data));
      result_waiting      = res_valid && !res_ready;
      result_waiting_data = res_data;
      if (core_held(cycle) && res_valid)
        hold_violation("res_valid high");

      if (tx_valid && tx_ready) begin
        if (core_held(cycle))
          hold_violation("send transferred");
        model.send(tx_data, cycle);
        send_transfers++;
        last_activity = cycle;
      end
      if (send_waiting && !core_in_reset_window(cycle) &&
          (!tx_valid || tx_data !== send_waiting_data))
        fail($sformatf("tx_valid or tx_data changed before the transfer (held %h)", send_waiting_data));
      send_waiting      = tx_valid && !tx_ready;
      send_waiting_data = tx_data;
      if (core_held(cycle) && tx_valid)
        hold_violation("tx_valid high");

      // Inputs: headers, then updates, then commands, since an update and a
      // command in one cycle are applied update first
      if (hdr_valid && hdr_ready) begin
        if (core_held(cycle))
          hold_violation("header transferred");
        model.header(hdr_data, cycle);
        header_cycle_by_id[hdr_data[99:76]] = cycle;
        transfer_cycle[header_queue[0].ticket] = cycle;
        void'(header_queue.pop_front());
        header_on_bus = 0;
        header_transfers++;
        last_activity = cycle;
      end
      if (cnt_valid && cnt_ready) begin
        if (core_held(cycle))
          hold_violation("update transferred");
        model.update(cnt_data, cycle);
        transfer_cycle[update_queue[0].ticket] = cycle;
        void'(update_queue.pop_front());
        update_on_bus = 0;
        update_transfers++;
        last_activity = cycle;
      end
      if (cmd_valid && cmd_ready) begin
        if (core_held(cycle))
          hold_violation("command transferred");
        if (command_block_from >= 0 && cycle >= command_block_from)
          fail($sformatf("command %h transferred after CTRL.cmd_enable fell (cycle %0d)", cmd_data, command_block_from));
        model.command(cmd_data, cycle);
        transfer_cycle[command_queue[0].ticket] = cycle;
        void'(command_queue.pop_front());
        command_on_bus = 0;
        command_transfers++;
        last_activity = cycle;
      end

      // The core reset has acted on everything by now
      if (core_fall_edge >= 0 && cycle == core_fall_edge + RESET_ACTS_CYCLES - 1) begin
        model.reset_core(cycle);
        recount_handles();
        result_waiting = 0;
        send_waiting   = 0;
      end
      if (core_fall_edge >= 0 && !core_pin_low && !core_up_reported &&
          cycle > core_rise_edge && cnt_ready) begin
        core_up_reported = 1;
        note($sformatf("core ports ready %0d cycles after the reset pin rose", cycle - core_rise_edge));
        if (cycle - core_rise_edge > CLEAR_CYCLES + 40)
          fail($sformatf("cnt_ready rose %0d cycles after the reset pin, beyond the clear", cycle - core_rise_edge));
      end

      while (model.freed_handles.size() > 0) begin
        freed_handle = model.freed_handles.pop_front();
        handle_taken[freed_handle]    = 0;
        handle_targeted[freed_handle] = 0;
      end

      // Next values on the inputs
      if (!header_on_bus && header_queue.size() > 0 && header_queue[0].not_before <= cycle + 1 &&
          ($urandom_range(99) >= header_gap_pct || header_queue[0].not_before == cycle + 1))
        header_on_bus = 1;
      hdr_valid <= header_on_bus;
      hdr_data  <= header_on_bus ? header_queue[0].data : {$urandom, $urandom, $urandom, $urandom};

      if (!update_on_bus && update_queue.size() > 0 && update_queue[0].not_before <= cycle + 1 &&
          ($urandom_range(99) >= update_gap_pct || update_queue[0].not_before == cycle + 1))
        update_on_bus = 1;
      cnt_valid <= update_on_bus;
      cnt_data  <= update_on_bus ? update_queue[0].data : {$urandom, $urandom};

      if (!command_on_bus && command_queue.size() > 0 && command_queue[0].not_before <= cycle + 1 &&
          ($urandom_range(99) >= command_gap_pct || command_queue[0].not_before == cycle + 1))
        command_on_bus = 1;
      cmd_valid <= command_on_bus;
      cmd_data  <= command_on_bus ? command_queue[0].data
                                  : {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

      res_ready <= $urandom_range(99) < result_ready_pct;
      tx_ready  <= $urandom_range(99) < send_ready_pct;

      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
        finish_run();
      end
      if (cycle - last_activity > 60000) begin
        fail($sformatf("watchdog: no transfer on any port for 60000 cycles (%s)", bench_state()));
        finish_run();
      end
    end
  end

  // AXI ports held off while the register block is in reset
  always @(posedge clk_axi) begin
    if (!finished && axi_held(axi_cycle) &&
        (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
      if (!axi_hold_reported)
        fail($sformatf("AXI port ready or valid high during the AXI reset (axi edge %0d, pin fell before %0d)",
                       axi_cycle, axi_fall_edge));
      axi_hold_reported = 1;
    end
  end

  // SEQUENCES
  // The stimulus lives in a class so that Verilator compiles each task once
  // instead of copying it into every call.
  class bench_sequences;

    function new();
      next_tag = 0;
      axi_request_cycle = 0;
      axi_requests = 0;
      traffic_on = 0;
      traffic_counters = 8;
      traffic_tags = 4;
      command_rate_pct = 0;
      update_rate_pct = 0;
      header_rate_pct = 0;
      axi_latency = 0;
    endfunction

    // STIMULUS HELPERS
    // Tasks run on the falling edge of clk, where cycle names the next edge.
    task automatic idle(int cycles = 1);
      repeat (cycles) @(negedge clk);
    endtask

    task automatic wait_until(longint edge_index);
      while (cycle < edge_index)
        @(negedge clk);
    endtask

    function automatic int take_ticket();
      return next_ticket++;
    endfunction

    function automatic logic [10:0] take_handle();
      int h = $urandom_range(2047);
      for (int i = 0; i < 2048; i++) begin
        if (!handle_taken[h]) begin
          handle_taken[h] = 1;
          return h[10:0];
        end
        h = (h + 1) % 2048;
      end
      fail("bench ran out of handles");
      return 0;
    endfunction

    function automatic logic [255:0] command_word(bit receive, int counter, logic [31:0] threshold,
                                                  logic [63:0] match, logic [63:0] ignore,
                                                  logic [11:0] initiator, logic [10:0] handle);
      logic [255:0] word = '0;
      word[31:0]    = threshold;
      word[43:32]   = initiator;
      word[54:44]   = handle;
      word[62:55]   = $urandom;                  // link field, which the block ignores
      word[63]      = receive;
      word[127:64]  = match;
      word[191:128] = ignore;
      word[199:192] = counter[7:0];
      word[255:252] = 4'h1;
      return word;
    endfunction

    function automatic logic [63:0] update_word(int counter, logic [31:0] increment);
      logic [63:0] word = '0;
      word[31:0]  = increment;
      word[39:32] = counter[7:0];
      word[63:60] = 4'h1;
      return word;
    endfunction

    function automatic int push_command(logic [255:0] word, longint not_before = 0);
      int ticket = take_ticket();
      command_queue.push_back('{word, not_before, ticket});
      return ticket;
    endfunction

    function automatic int push_update(logic [63:0] word, longint not_before = 0);
      int ticket = take_ticket();
      update_queue.push_back('{word, not_before, ticket});
      return ticket;
    endfunction

    function automatic int add(int counter, logic [31:0] increment, longint not_before = 0);
      return push_update(update_word(counter, increment), not_before);
    endfunction

    // Returns the message id
    function automatic int push_header(logic [63:0] match, logic [11:0] initiator = 0,
                                       longint not_before = 0);
      logic [127:0] word;
      int id = next_message_id;
      next_message_id = (next_message_id + 1) % (1 << 24);
      word[63:0]    = match;
      word[75:64]   = initiator;
      word[99:76]   = id[23:0];
      word[119:100] = $urandom;
      word[127:120] = $urandom;
      header_queue.push_back('{word, not_before, take_ticket()});
      return id;
    endfunction

    function automatic logic [10:0] post_receive(int counter, logic [31:0] threshold, logic [63:0] match,
                                                 logic [63:0] ignore = 0, logic [11:0] initiator = 12'hFFF,
                                                 longint not_before = 0);
      logic [10:0] handle = take_handle();
      void'(push_command(command_word(1, counter, threshold, match, ignore, initiator, handle), not_before));
      return handle;
    endfunction

    function automatic logic [10:0] post_send(int counter, logic [31:0] threshold, logic [63:0] match,
                                              logic [11:0] initiator = 12'h123, longint not_before = 0);
      logic [10:0] handle = take_handle();
      void'(push_command(command_word(0, counter, threshold, match, 0, initiator, handle), not_before));
      return handle;
    endfunction

    longint unsigned next_tag;

    function automatic logic [63:0] unique_match();
      next_tag++;
      return {16'hC0DE, 16'(seed), 32'(next_tag)};
    endfunction

    function automatic bit inputs_empty();
      return header_queue.size() == 0 && command_queue.size() == 0 && update_queue.size() == 0;
    endfunction

    // Waits until every input has been transferred and no port has moved for
    // the given number of cycles
    task automatic wait_quiet(int quiet_cycles = 32, int limit = 200000);
      longint start = cycle;
      while (!(inputs_empty() && model.arrived.size() == 0 && cycle - last_activity >= quiet_cycles)) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("block did not go quiet within %0d cycles (%0d headers, %0d commands, %0d updates waiting, %0d results due)",
                         limit, header_queue.size(), command_queue.size(), update_queue.size(), model.arrived.size()));
          finish_run();
        end
      end
    endtask

    // Waits long enough for every release to reach the sequence point, then
    // tells the model so
    task automatic settle();
      int quiet = 48 + int'(model.pending_receives()) * (int'(model.stored.size()) / 2 + 16) +
                  (model.stored.size() > 0 ? COMPACTION_CYCLES : 0);
      if (quiet > 20000)
        quiet = 20000;
      wait_quiet(quiet);
      model.settle(cycle);
    endtask

    task automatic wait_transfer(int ticket, int limit = 20000);
      longint start = cycle;
      while (!transfer_cycle.exists(ticket)) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("input item %0d not transferred within %0d cycles", ticket, limit));
          finish_run();
        end
      end
    endtask

    // Index of the header's own result in the log, after waiting for it
    task automatic wait_header_result(int message_id, output int index, input int limit = 20000);
      longint start = cycle;
      while (!header_result_of.exists(message_id)) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("no result for message id %0d within %0d cycles", message_id, limit));
          finish_run();
        end
      end
      index = header_result_of[message_id];
    endtask

    function automatic bit [1:0] result_kind(int index);
      return result_log[index].data[1:0];
    endfunction

    function automatic logic [10:0] result_handle(int index);
      return result_log[index].data[12:2];
    endfunction

    task automatic expect_hit(string label, int message_id, logic [10:0] handle);
      int index;
      wait_header_result(message_id, index);
      if (result_kind(index) != RESULT_HIT || result_handle(index) != handle)
        fail($sformatf("%s: header id %0d should hit handle %0d, result %h", label, message_id, handle,
                       result_log[index].data));
    endtask

    task automatic expect_unexpected(string label, int message_id);
      int index;
      wait_header_result(message_id, index);
      if (result_kind(index) != RESULT_UNEXPECTED)
        fail($sformatf("%s: header id %0d should be unexpected, result %h", label, message_id,
                       result_log[index].data));
    endtask

    // AXI4-LITE MASTER
    longint axi_request_cycle;                 // clk edge of the last AW, W or AR transfer
    int     axi_requests;
    int     axi_latency;                       // clk_axi cycles from valid to the response of the last access
    int     axi_taken_latency;                 // clk_axi cycles from AW and W taken to the write response
    longint axi_response_edge;                 // clk_axi edge of the last response transfer

    // The master samples and drives on the falling clk edge before each clk_axi
    // rising edge, where no clock switches, so what it reads is what that edge
    // samples.
    task automatic axi_step();
      -> pins_changed;
      @(negedge clk);
      while (clk_axi)
        @(negedge clk);
    endtask

    task automatic axi_idle_outputs();
      master_awvalid = 0;
      master_wvalid  = 0;
      master_arvalid = 0;
      master_bready  = 0;
      master_rready  = 0;
      -> pins_changed;
    endtask

    task automatic axi_write_split(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   input int address_delay, input int data_delay,
                                   output logic [1:0] response, output bit completed, input int limit = 4000);
      bit         address_done = 0;
      bit         data_done = 0;
      bit         address_fire;
      bit         data_fire;
      bit         response_fire;
      logic [1:0] response_seen;
      int         waited = 0;
      int         taken_at = -1;
      completed = 0;
      response = 2'bxx;
      axi_step();
      forever begin
        if (!address_done && waited == address_delay) begin
          master_awvalid = 1;
          master_awaddr  = address;
        end
        if (!data_done && waited == data_delay) begin
          master_wvalid = 1;
          master_wdata  = data;
          master_wstrb  = strobe;
        end
        master_bready = $urandom_range(99) < axi_ready_pct;
        address_fire  = master_awvalid && s_axi_awready;
        data_fire     = master_wvalid && s_axi_wready;
        response_fire = s_axi_bvalid && master_bready;
        response_seen = s_axi_bresp;
        if (response_fire && !(address_done && data_done))
          fail($sformatf("AXI write response to %h before its address and data were taken", address));
        if (address_fire || data_fire)
          axi_request_cycle = cycle;
        axi_step();
        waited++;
        if (!axi_reset_level) begin
          axi_idle_outputs();
          return;
        end
        if (response_fire) begin
          axi_latency = waited - 1;
          axi_taken_latency = waited - 1 - taken_at;
          axi_response_edge = axi_cycle;
          response  = response_seen;
          completed = 1;
          master_bready = 0;
          -> pins_changed;
          return;
        end
        if (address_fire) begin
          address_done = 1;
          axi_requests++;
          master_awvalid = 0;
        end
        if (data_fire) begin
          data_done = 1;
          axi_requests++;
          master_wvalid = 0;
        end
        if (address_done && data_done && taken_at < 0)
          taken_at = waited - 1;
        if (waited > limit) begin
          fail($sformatf("AXI write to %h did not complete in %0d clk_axi cycles (AW %s, W %s)", address, limit,
                         string'(address_done ? "taken" : "not taken"), string'(data_done ? "taken" : "not taken")));
          axi_idle_outputs();
          return;
        end
      end
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output bit completed, input int limit = 4000);
      axi_write_split(address, data, strobe, 0, 0, response, completed, limit);
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit completed, input int limit = 4000);
      bit          address_done = 0;
      bit          address_fire;
      bit          data_fire;
      logic [31:0] data_seen;
      logic [1:0]  response_seen;
      int          waited = 0;
      completed = 0;
      response = 2'bxx;
      data = 'x;
      axi_step();
      master_arvalid = 1;
      master_araddr  = address;
      forever begin
        master_rready = $urandom_range(99) < axi_ready_pct;
        address_fire  = master_arvalid && s_axi_arready;
        data_fire     = s_axi_rvalid && master_rready;
        data_seen     = s_axi_rdata;
        response_seen = s_axi_rresp;
        if (data_fire && !address_done)
          fail($sformatf("AXI read data for %h before its address was taken", address));
        if (address_fire)
          axi_request_cycle = cycle;
        axi_step();
        waited++;
        if (!axi_reset_level) begin
          axi_idle_outputs();
          return;
        end
        if (data_fire) begin
          axi_latency = waited - 1;
          axi_response_edge = axi_cycle;
          data      = data_seen;
          response  = response_seen;
          completed = 1;
          master_rready = 0;
          -> pins_changed;
          return;
        end
        if (address_fire) begin
          address_done = 1;
          axi_requests++;
          master_arvalid = 0;
        end
        if (waited > limit) begin
          fail($sformatf("AXI read of %h did not complete in %0d clk_axi cycles (AR %s)", address, limit,
                         string'(address_done ? "taken" : "not taken")));
          axi_idle_outputs();
          return;
        end
      end
    endtask

    // Register access that must complete with the given response
    task automatic write_register(string label, logic [11:0] address, logic [31:0] data,
                                  logic [1:0] expected = OKAY, logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      bit completed;
      if (address == ADDRESS_CTRL && strobe == 4'hF && data[0])
        command_block_from = -1;
      axi_write(address, data, strobe, response, completed);
      if (!completed)
        fail($sformatf("%s: write of %h to %h did not complete", label, data, address));
      else if (response !== expected)
        fail($sformatf("%s: write of %h to %h answered %b, expected %b", label, data, address, response, expected));
      if (completed && address == ADDRESS_CTRL && strobe == 4'hF && response == OKAY && !data[0])
        command_block_from = cycle + 16;
    endtask

    task automatic read_register(string label, logic [11:0] address, output logic [31:0] data,
                                 input logic [1:0] expected = OKAY);
      logic [1:0] response;
      bit completed;
      axi_read(address, data, response, completed);
      if (!completed)
        fail($sformatf("%s: read of %h did not complete", label, address));
      else if (response !== expected)
        fail($sformatf("%s: read of %h answered %b, expected %b", label, address, response, expected));
    endtask

    task automatic check_register(string label, logic [11:0] address, logic [31:0] expected,
                                  logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      read_register(label, address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", label, address, data, expected, mask));
    endtask

    task automatic read_counter(string label, int counter, output logic [31:0] value);
      write_register(label, ADDRESS_CNT_INDEX, counter);
      read_register(label, ADDRESS_CNT_VALUE, value);
    endtask

    task automatic read_status(output logic [31:0] status);
      read_register("STATUS", ADDRESS_STATUS, status);
    endtask

    task automatic wait_spill(string label, int expected, int limit = 4000);
      logic [31:0] status;
      longint start = cycle;
      forever begin
        read_status(status);
        if (status[10:2] == expected)
          return;
        if (cycle - start > limit) begin
          fail($sformatf("%s: spill holds %0d receives, expected %0d", label, status[10:2], expected));
          return;
        end
        idle(16);
      end
    endtask

    // MODEL-CHECKING COUNTEREXAMPLES
    // Receives with one shared match, appended to the fillers in post order
    task automatic add_tagged(int count, int counter, logic [63:0] match);
      logic [31:0] threshold;
      wait_quiet(8);
      threshold = model.value[counter] + 1;
      for (int i = 0; i < count; i++) begin
        filler_match.push_back(match);
        filler_handle.push_back(post_receive(counter, threshold, match));
      end
      wait_quiet(8);
      void'(add(counter, 1));
      wait_quiet(16);
    endtask

    // Activation without append FIFO room while a window hit is due
    task automatic murphi_m1();
      int ids[$];
      filler_handle.delete();
      filler_match.delete();
      add_fillers(WINDOW_SLOTS + 256, 160);
      wait_spill("M1", 256);
      add_fillers(8, 160);
      add_fillers(2, 160);
      settle();
      hit_fillers("M1 (activation waiting for append FIFO room)", 48, cycle + 2, ids);
      clear_fillers("M1");
      note("M1 done");
    endtask

    // Late match meeting two newly transferred headers with res_ready low
    task automatic murphi_m2();
      filler_handle.delete();
      filler_match.delete();
      add_fillers(WINDOW_SLOTS + 80, 161);
      for (int offset = 0; offset < 8; offset++) begin
        logic [63:0] match = unique_match();
        int          stored_id = push_header(match);
        logic [10:0] handle;
        int          ids[$];
        longint      start;
        expect_unexpected("M2", stored_id);
        handle = post_receive(162, model.value[162] + 1, match);
        settle();
        result_ready_pct = 0;
        start = cycle + 2;
        for (int i = 0; i < 10; i++)
          ids.push_back(push_header(filler_match[i], 0, start + i));
        void'(add(162, 1, start + offset));
        idle(80);
        result_ready_pct = 100;
        for (int i = 0; i < 10; i++)
          expect_hit("M2", ids[i], filler_handle[i]);
        for (int i = 0; i < 10; i++)
          drop_filler(0);
        wait_quiet(16);
        if (!late_result_of.exists(stored_id) || result_handle(late_result_of[stored_id]) != handle)
          fail($sformatf("M2: late match %0d cycles into a header stream with res_ready low is missing", offset));
      end
      clear_fillers("M2");
      note("M2 done");
    endtask

    // Headers right behind a miss must not take the receive the miss is owed
    task automatic murphi_m3();
      logic [63:0] shared [4];
      filler_handle.delete();
      filler_match.delete();
      add_fillers(WINDOW_SLOTS, 163);
      for (int gap = 0; gap < 4; gap++) begin
        shared[gap] = unique_match();
        add_tagged(2, 163, shared[gap]);
        add_fillers(1, 163);
      end
      settle();
      for (int gap = 0; gap < 4; gap++) begin
        logic [10:0] window_handle = filler_handle[0];
        int          pair = -1;
        logic [10:0] first_handle;
        logic [10:0] second_handle;
        int          hit_id;
        int          first_id;
        int          second_id;
        longint      start = cycle + 3;
        for (int i = 0; i < filler_handle.size(); i++)
          if (filler_match[i] == shared[gap]) begin
            pair = i;
            break;
          end
        first_handle  = filler_handle[pair];
        second_handle = filler_handle[pair + 1];
        hit_id    = push_header(filler_match[0], 0, start);
        first_id  = push_header(shared[gap], 0, start + 1 + gap);
        second_id = push_header(shared[gap], 0, start + 2 + gap);
        expect_hit("M3", hit_id, window_handle);
        expect_hit($sformatf("M3 (first of two headers %0d cycles after a freeing hit)", gap), first_id, first_handle);
        expect_hit($sformatf("M3 (second of two headers %0d cycles after a freeing hit)", gap), second_id,
                   second_handle);
        drop_filler(pair + 1);
        drop_filler(pair);
        drop_filler(0);
        wait_quiet(16);
      end
      clear_fillers("M3");
      note("M3 done");
    endtask

    // Activation released while a header searches the spill
    task automatic murphi_m4();
      filler_handle.delete();
      filler_match.delete();
      add_fillers(WINDOW_SLOTS + 64, 164);
      wait_spill("M4", 64);
      for (int offset = 0; offset <= 24; offset += 2) begin
        logic [63:0] match = unique_match();
        logic [10:0] handle = post_receive(165, model.value[165] + 1, match);
        int          id;
        int          index;
        longint      start;
        settle();
        start = cycle + 4;
        id = push_header(match, 0, start);
        void'(add(165, 1, start + offset));
        wait_header_result(id, index);
        wait_quiet(24);
        if (!(result_kind(index) == RESULT_HIT && result_handle(index) == handle) &&
            !(late_result_of.exists(id) && result_handle(late_result_of[id]) == handle))
          fail($sformatf("M4: receive released %0d cycles into a header's spill search never met it", offset));
      end
      clear_fillers("M4");
      note("M4 done");
    endtask

    task automatic run_murphi();
      result_ready_pct = 100;
      send_ready_pct   = 100;
      start_block();
      murphi_m1();
      murphi_m2();
      murphi_m3();
      murphi_m4();
      drain("model counterexamples");
      final_checks("model counterexamples");
    endtask

    // RESETS
    task automatic core_reset_pin(bit level);
      @(negedge clk);
      core_reset_level = level;
      -> pins_changed;
      if (!level) begin
        if (watch_from < 0)
          watch_from = cycle + RESET_ACTS_CYCLES - 1;
        core_pin_low       = 1;
        core_fall_edge     = cycle;
        core_up_reported   = 0;
        core_hold_reported = 0;
      end else begin
        core_pin_low   = 0;
        core_rise_edge = cycle;
      end
    endtask

    task automatic axi_reset_pin(bit level);
      @(negedge clk);
      axi_reset_level = level;
      -> pins_changed;
      if (!level) begin
        axi_pin_low       = 1;
        axi_fall_edge     = axi_cycle;
        axi_hold_reported = 0;
        command_block_from = cycle + 2 * (RESET_ACTS_CYCLES + 2) + 16;
      end else begin
        axi_pin_low   = 0;
        axi_rise_edge = axi_cycle;
      end
    endtask

    task automatic wait_core_ready(int limit = CLEAR_CYCLES + 200);
      longint start = cycle;
      while (!cnt_ready) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          fail("core ports did not become ready after the reset");
          finish_run();
        end
      end
    endtask

    task automatic core_reset(int cycles = CORE_RESET_CYCLES);
      core_reset_pin(0);
      idle(cycles - 1);
      core_reset_pin(1);
    endtask

    // Pulse of whole clk_axi cycles
    task automatic axi_reset(int axi_cycles = AXI_RESET_CYCLES);
      axi_reset_pin(0);
      idle(2 * axi_cycles - 1);
      axi_reset_pin(1);
    endtask

    task automatic enable_commands();
      write_register("CTRL", ADDRESS_CTRL, 1);
      idle(8);
    endtask

    task automatic start_block();
      fork
        core_reset(16);
        axi_reset(8);
      join
      wait_core_ready();
      idle(4);
      enable_commands();
    endtask

    // RANDOM TRAFFIC
    bit          traffic_on;
    int          traffic_counters;
    int          traffic_tags;
    int          command_rate_pct;
    int          update_rate_pct;
    int          header_rate_pct;

    function automatic logic [31:0] projected_value(int counter);
      logic [32:0] value = {1'b0, model.value[counter]};
      foreach (update_queue[i])
        if (update_queue[i].data[39:32] == counter && update_queue[i].data[63:60] == 4'h1 &&
            update_queue[i].data[59:40] == 0) begin
          value = value + {1'b0, update_queue[i].data[31:0]};
          if (value[32])
            value = 33'h0_FFFF_FFFF;
        end
      return value[31:0];
    endfunction

    // Highest threshold queued on the counter or waiting at the command port
    function automatic logic [31:0] queued_threshold(int counter);
      logic [31:0] threshold = model.last_threshold(counter);
      foreach (command_queue[i])
        if (command_queue[i].data[199:192] == counter && command_queue[i].data[31:0] > threshold)
          threshold = command_queue[i].data[31:0];
      return threshold;
    endfunction

    function automatic logic [31:0] add_saturating(logic [31:0] value, logic [31:0] increment);
      logic [32:0] sum = {1'b0, value} + {1'b0, increment};
      return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    endfunction

    // A live receive, most likely already active at the sequence point
    function automatic bstm_post pick_live_receive();
      bstm_post candidates[$];
      bstm_post choice;
      foreach (model.active[i])
        if (!handle_targeted[model.active[i].handle])
          candidates.push_back(model.active[i]);
      foreach (model.released[i])
        if (model.released[i].receive && model.released[i].released_at < cycle - 16 &&
            !handle_targeted[model.released[i].handle])
          candidates.push_back(model.released[i]);
      if (candidates.size() == 0)
        return null;
      choice = candidates[$urandom_range(candidates.size() - 1)];
      handle_targeted[choice.handle] = 1;
      return choice;
    endfunction

    function automatic void random_command();
      int           counter = $urandom_range(traffic_counters - 1);
      logic [31:0]  value = projected_value(counter);
      logic [31:0]  threshold;
      int           choice = $urandom_range(99);
      bit           receive = $urandom_range(99) < 60;
      logic [63:0]  match = {$urandom, $urandom};
      logic [63:0]  ignore = 0;
      logic [11:0]  initiator = $urandom_range(3);
      logic [255:0] word;
      if (choice < 8)
        threshold = value > 2 ? value - $urandom_range(2) : value;
      else if (choice < 11)
        threshold = queued_threshold(counter) > 0 ? queued_threshold(counter) - 1 : 0;
      else
        threshold = add_saturating(value > queued_threshold(counter) ? value : queued_threshold(counter),
                                   $urandom_range(4));
      if (receive) begin
        int shape = $urandom_range(99);
        match[7:0] = $urandom_range(traffic_tags - 1);
        if (model.stored.size() > 0 && $urandom_range(99) < 50) begin
          bstm_header target = model.stored[$urandom_range(model.stored.size() - 1)];
          match = target.data[63:0];
          ignore = {56'hFF_FFFF_FFFF_FFFF, 8'h00};
          initiator = 12'hFFF;
        end else if (shape < 80) begin
          ignore = {56'hFF_FFFF_FFFF_FFFF, 8'h00};
        end else if (shape < 85) begin
          ignore = '1;
        end else if (shape < 92) begin
          ignore = 0;
        end else begin
          ignore = {56'hFF_FFFF_FFFF_FFFF, 8'h03};
        end
        if ($urandom_range(99) < 70)
          initiator = 12'hFFF;
      end
      word = command_word(receive, counter, threshold, match, ignore, initiator, take_handle());
      if ($urandom_range(199) == 0) begin
        if ($urandom_range(1))
          word[255:252] = 4'h2;
        else
          word[200 + $urandom_range(51)] = 1'b1;
      end
      void'(push_command(word));
    endfunction

    function automatic void random_update();
      int          counter = $urandom_range(traffic_counters - 1);
      logic [63:0] word = update_word(counter, $urandom_range(4));
      if ($urandom_range(999) == 0)
        word[31:0] = 32'hFFFF_FFF0;
      if ($urandom_range(199) == 0) begin
        if ($urandom_range(1))
          word[63:60] = 4'h0;
        else
          word[40 + $urandom_range(19)] = 1'b1;
      end
      void'(push_update(word));
    endfunction

    function automatic void random_header();
      bstm_post    target = $urandom_range(99) < 80 ? pick_live_receive() : null;
      logic [63:0] match = {$urandom, $urandom};
      logic [11:0] initiator = $urandom_range(3);
      if (target != null) begin
        match = target.match_bits ^ ({$urandom, $urandom} & target.ignore_bits);
        if (target.initiator != 12'hFFF)
          initiator = target.initiator;
      end else begin
        if (model.stored.size() > 16 || $urandom_range(99) < 60)
          return;
        match[7:0] = $urandom_range(traffic_tags - 1);
      end
      void'(push_header(match, initiator));
    endfunction

    function automatic int pick_percent();
      case ($urandom_range(7))
        0: return 10;
        1, 2: return 50;
        3, 4: return 85;
        default: return 100;
      endcase
    endfunction

    task automatic random_traffic(longint cycles);
      longint stop = cycle + cycles;
      traffic_on = 1;
      while (cycle < stop && traffic_on) begin
        @(negedge clk);
        if (cycle % 400 == 0) begin
          result_ready_pct = pick_percent();
          send_ready_pct   = pick_percent();
          axi_ready_pct    = pick_percent();
          header_gap_pct   = $urandom_range(2) * 30;
          command_gap_pct  = $urandom_range(2) * 30;
          update_gap_pct   = $urandom_range(2) * 30;
        end
        if (command_queue.size() < 2 && $urandom_range(99) < command_rate_pct)
          random_command();
        if (update_queue.size() < 2 && $urandom_range(99) < update_rate_pct)
          random_update();
        if (header_queue.size() < 3 && $urandom_range(99) < header_rate_pct)
          random_header();
      end
      traffic_on = 0;
    endtask

    task automatic random_axi(longint cycles);
      longint      stop = cycle + cycles;
      logic [31:0] data;
      int unsigned previous;
      int          counter;
      while (cycle < stop) begin
        idle($urandom_range(300, 60));
        case ($urandom_range(4))
          0: check_register("ID", ADDRESS_ID, 32'h4253_544D);
          1: begin
            read_status(data);
            if (data[1:0] != 2'b11 || data[25:16] > 512 || data[10:2] > 256 || data[31:26] != 0 ||
                data[15:11] != 0)
              fail($sformatf("STATUS reads %h during traffic", data));
          end
          2: begin
            previous = model.hits;
            read_register("STAT_HIT", ADDRESS_HIT, data);
            if (data < previous || data > model.hits + 40)
              fail($sformatf("STAT_HIT reads %0d while %0d to %0d hits were seen", data, previous, model.hits));
          end
          3: begin
            previous = model.unexpected_results;
            read_register("STAT_UNEXPECTED", ADDRESS_UNEXPECTED, data);
            if (data < previous || data > model.unexpected_results + 40)
              fail($sformatf("STAT_UNEXPECTED reads %0d while %0d to %0d were seen", data, previous,
                             model.unexpected_results));
          end
          default: begin
            counter = $urandom_range(traffic_counters - 1);
            read_counter("CNT_VALUE", counter, data);
            if (!model.value_held(counter, data, axi_request_cycle - 2000, cycle))
              fail($sformatf("CNT_VALUE of counter %0d reads %0d, a value it never held (now %0d)",
                             counter, data, model.value[counter]));
          end
        endcase
      end
    endtask

    // DRAIN AND FINAL CHECKS
    task automatic release_everything();
      for (int c = 0; c < 256; c++)
        if (model.queued[c].size() > 0)
          void'(add(c, model.last_threshold(c) - model.value[c]));
      wait_quiet(32);
    endtask

    // Spare counter with an empty queue, whose value any threshold of zero has reached
    function automatic int free_counter();
      for (int c = 255; c >= 0; c--)
        if (model.queued[c].size() == 0)
          return c;
      return 255;
    endfunction

    task automatic match_stored_headers(string label);
      int rounds = 0;
      while (model.stored.size() > 0) begin
        int counter = free_counter();
        foreach (model.stored[i])
          void'(post_receive(counter, 0, model.stored[i].data[63:0], 0, model.stored[i].data[75:64]));
        wait_quiet(COMPACTION_CYCLES);
        if (++rounds > 4) begin
          fail($sformatf("%s: %0d stored headers remain after late matches", label, model.stored.size()));
          return;
        end
      end
    endtask

    task automatic hit_live_receives(string label);
      int guard = 0;
      while (model.live_receives() > 0) begin
        bstm_post    target = model.first_receive();
        logic [11:0] initiator = target.initiator == 12'hFFF ? 12'h0 : target.initiator;
        int          index;
        int          id = push_header(target.match_bits, initiator);
        wait_header_result(id, index);
        if (result_kind(index) != RESULT_HIT)
          fail($sformatf("%s: header aimed at %s gave %h", label, target.describe(), result_log[index].data));
        if (++guard > 4000) begin
          fail($sformatf("%s: receives remain after %0d headers", label, guard));
          return;
        end
      end
    endtask

    // Releases every queued post and late-matches every stored header while
    // headers may still wait at the port for room in the unexpected list
    task automatic unblock(string label);
      longint start = cycle;
      while (!inputs_empty()) begin
        while (update_queue.size() > 0) begin
          @(negedge clk);
          if (cycle - start > 100000) begin
            fail($sformatf("%s: updates not taken (%s)", label, bench_state()));
            finish_run();
          end
        end
        for (int c = 0; c < 256; c++)
          if (model.queued[c].size() > 0)
            void'(add(c, model.last_threshold(c) - model.value[c]));
        if (header_queue.size() > 0) begin
          int counter = free_counter();
          foreach (model.stored[i])
            void'(post_receive(counter, 0, model.stored[i].data[63:0], 0, model.stored[i].data[75:64]));
        end
        idle(64 + int'(model.stored.size()));
        if (cycle - start > 100000) begin
          fail($sformatf("%s: inputs not taken (%s)", label, bench_state()));
          finish_run();
        end
      end
    endtask

    task automatic drain(string label);
      traffic_on = 0;
      result_ready_pct = 100;
      send_ready_pct   = 100;
      header_gap_pct   = 0;
      command_gap_pct  = 0;
      update_gap_pct   = 0;
      unblock(label);
      wait_quiet(16);
      release_everything();
      settle();
      match_stored_headers(label);
      settle();
      hit_live_receives(label);
      match_stored_headers(label);
      wait_quiet(64);
    endtask

    task automatic check_statistics(string label);
      check_register({label, " STAT_HIT"}, ADDRESS_HIT, model.hits);
      check_register({label, " STAT_UNEXPECTED"}, ADDRESS_UNEXPECTED, model.unexpected_results);
      check_register({label, " STAT_LATE"}, ADDRESS_LATE, model.late_matches);
      check_register({label, " STAT_RELEASE"}, ADDRESS_RELEASE, model.releases);
    endtask

    task automatic check_errors(string label);
      check_register({label, " ERROR"}, ADDRESS_ERROR, {28'd0, model.error_bits()});
    endtask

    task automatic clear_errors(string label);
      write_register({label, " ERROR clear"}, ADDRESS_ERROR, 32'hF);
      model.clear_errors(4'hF);
      idle(8);
      check_errors(label);
    endtask

    task automatic final_checks(string label);
      logic [31:0] status;
      if (model.live_receives() != 0 || model.stored.size() != 0 || model.arrived.size() != 0 ||
          model.unsent_sends() != 0 || model.queued_posts() != 0)
        fail($sformatf("%s: model not empty at the end (%0d receives, %0d stored, %0d headers, %0d sends, %0d posts)",
                       label, model.live_receives(), model.stored.size(), model.arrived.size(),
                       model.unsent_sends(), model.queued_posts()));
      read_status(status);
      if (status[0] != 1 || status[10:2] != 0 || status[25:16] != 0)
        fail($sformatf("%s: STATUS reads %h with every list empty", label, status));
      check_statistics(label);
      check_errors(label);
      clear_errors(label);
      note($sformatf("%s: %0d headers, %0d commands, %0d updates, %0d results, %0d sends; %0d hits, %0d unexpected, %0d late, %0d releases",
                     label, header_transfers, command_transfers, update_transfers, result_transfers,
                     send_transfers, model.hits, model.unexpected_results, model.late_matches, model.releases));
    endtask

    task automatic run_random();
      traffic_counters = 8 + $urandom_range(12);
      traffic_tags     = 4 + $urandom_range(6);
      command_rate_pct = 40 + $urandom_range(40);
      update_rate_pct  = 20 + $urandom_range(40);
      header_rate_pct  = 10 + $urandom_range(30);
      note($sformatf("random traffic: %0d counters, %0d tags, rates %0d/%0d/%0d%%", traffic_counters, traffic_tags,
                     command_rate_pct, update_rate_pct, header_rate_pct));
      start_block();
      fork
        random_traffic(30000);
        random_axi(30000);
      join
      drain("random");
      final_checks("random");
    endtask

    // ACTIVE RECEIVES IN A KNOWN ORDER
    // Receives with exact matches, released in chunks by single updates, so
    // their post order is their list order.
    logic [10:0] filler_handle[$];
    logic [63:0] filler_match[$];

    task automatic add_fillers(int count, int counter);
      while (count > 0) begin
        int          chunk = count > 240 ? 240 : count;
        logic [31:0] threshold;
        wait_quiet(8);
        threshold = model.value[counter] + 1;
        for (int i = 0; i < chunk; i++) begin
          logic [63:0] match = unique_match();
          filler_match.push_back(match);
          filler_handle.push_back(post_receive(counter, threshold, match));
        end
        wait_quiet(8);
        void'(add(counter, 1));
        wait_quiet(16);
        count -= chunk;
      end
    endtask

    function automatic void drop_filler(int index);
      filler_handle.delete(index);
      filler_match.delete(index);
    endfunction

    // Back-to-back headers for the oldest fillers, from the given edge on
    task automatic hit_fillers(string label, int count, longint start, output int ids[$]);
      ids.delete();
      for (int i = 0; i < count; i++)
        ids.push_back(push_header(filler_match[i], 0, start + i));
      for (int i = 0; i < count; i++)
        expect_hit(label, ids[i], filler_handle[i]);
      for (int i = 0; i < count; i++)
        drop_filler(0);
    endtask

    // Hits per cycle over a burst, from the first result to the last
    function automatic real burst_rate(int ids[$], output int worst_latency);
      longint first = result_log[header_result_of[ids[0]]].cycle;
      longint last  = result_log[header_result_of[ids[ids.size() - 1]]].cycle;
      worst_latency = 0;
      // A result sampled at edge h + n + 1 sits in the output register n
      // cycles after the header's transfer at edge h
      foreach (ids[i]) begin
        int latency = int'(result_log[header_result_of[ids[i]]].cycle - header_cycle_by_id[ids[i]]) - 1;
        if (latency > worst_latency)
          worst_latency = latency;
      end
      return real'(ids.size()) / real'(last - first + 1);
    endfunction

    function automatic real gbps(real hits_per_cycle);
      return hits_per_cycle * 896.0 / period_ns;
    endfunction

    task automatic clear_fillers(string label);
      int ids[$];
      if (filler_handle.size() > 0)
        hit_fillers(label, filler_handle.size(), cycle + 2, ids);
      wait_quiet(16);
    endtask

    // Window full and a spill backlog, then 256 hits on the oldest receive
    task automatic sustained_burst(string label, int counter, output real rate, output int worst_latency);
      int ids[$];
      filler_handle.delete();
      filler_match.delete();
      add_fillers(256, counter);
      wait_spill(label, 256 - WINDOW_SLOTS);
      settle();
      hit_fillers(label, 256, cycle + 2, ids);
      rate = burst_rate(ids, worst_latency);
      note($sformatf("%s: 256 hits at %0.3f per cycle (%0.1f Gb/s), worst header-to-result latency %0d cycles",
                     label, rate, gbps(rate), worst_latency));
      if (worst_latency > HIT_LATENCY)
        fail($sformatf("%s: a window hit took %0d cycles from header to result", label, worst_latency));
      wait_quiet(16);
    endtask

    // Picks of their own, so that they do not move with the bench's other draws
    int unsigned pick_state;

    function automatic int pick_below(int limit);
      pick_state ^= pick_state << 13;
      pick_state ^= pick_state >> 17;
      pick_state ^= pick_state << 5;
      return int'(pick_state % limit);
    endfunction

    // Window full and a spill backlog of the given hits, then back-to-back
    // headers, each for a receive picked among the oldest WINDOW_SLOTS still
    // active. Hits on the youngest of them meet receives still being
    // refilled from the spill.
    task automatic spread_burst(string label, int counter, int hits, output real rate, output int worst_latency);
      int          ids[$];
      logic [10:0] handles[$];
      longint      start;
      filler_handle.delete();
      filler_match.delete();
      add_fillers(WINDOW_SLOTS + hits, counter);
      wait_spill(label, hits);
      settle();
      pick_state = 32'h2545_F491;
      start = cycle + 2;
      for (int i = 0; i < hits; i++) begin
        int pick = pick_below(WINDOW_SLOTS);
        ids.push_back(push_header(filler_match[pick], 0, start + i));
        handles.push_back(filler_handle[pick]);
        drop_filler(pick);
      end
      foreach (ids[i])
        expect_hit(label, ids[i], handles[i]);
      rate = burst_rate(ids, worst_latency);
      note($sformatf("%s: %0d hits spread over the oldest %0d receives at %0.3f per cycle (%0.1f Gb/s), worst header-to-result latency %0d cycles",
                     label, hits, WINDOW_SLOTS, rate, gbps(rate), worst_latency));
      if (worst_latency > HIT_LATENCY)
        fail($sformatf("%s: a window hit took %0d cycles from header to result", label, worst_latency));
      clear_fillers(label);
    endtask

    // Window full, spill backlog, eight receives released during 256 hits
    task automatic release_burst(string label, int counter, int first_probe_counter, int spacing,
                                 output real rate);
      int          ids[$];
      logic [10:0] probe_handle[8];
      logic [63:0] probe_match[8];
      int          probe_ticket[8];
      int          worst_latency;
      longint      start;
      filler_handle.delete();
      filler_match.delete();
      add_fillers(256, counter);
      for (int i = 0; i < 8; i++) begin
        probe_match[i]  = unique_match();
        probe_handle[i] = post_receive(first_probe_counter + i, model.value[first_probe_counter + i] + 1,
                                       probe_match[i]);
      end
      wait_spill(label, 256 - WINDOW_SLOTS);
      settle();
      start = cycle + 2;
      for (int i = 0; i < 8; i++)
        probe_ticket[i] = add(first_probe_counter + i, 1, start + 16 + spacing * i);
      hit_fillers(label, 256, start, ids);
      rate = burst_rate(ids, worst_latency);
      note($sformatf("%s: 256 hits with 8 releases every %0d cycles at %0.3f per cycle (%0.1f Gb/s)",
                     label, spacing, rate, gbps(rate)));
      for (int i = 0; i < 8; i++)
        if (transfer_cycle[probe_ticket[i]] > result_log[header_result_of[ids[255]]].cycle)
          fail($sformatf("%s: release %0d came after the burst", label, i));
      for (int i = 0; i < 8; i++)
        expect_hit(label, push_header(probe_match[i]), probe_handle[i]);
      wait_quiet(16);
    endtask

    // One probe of the crossing: a receive released during a short burst and a
    // header for it the given number of cycles after the update. Returns the
    // measured distance and whether the header saw the receive.
    task automatic crossing_probe(string label, int counter, int distance, output int measured, output bit seen);
      logic [63:0] match = unique_match();
      logic [10:0] handle;
      int          ticket;
      int          probe_id;
      int          ids[$];
      int          index;
      int          filler = 0;
      longint      start;
      handle = post_receive(counter, model.value[counter] + 1, match);
      settle();
      start = cycle + 3;
      ticket = add(counter, 1, start + 1);
      for (int slot = 0; slot < 12; slot++) begin
        if (slot == 1 + distance)
          probe_id = push_header(match, 0, start + slot);
        else
          ids.push_back(push_header(filler_match[filler++], 0, start + slot));
      end
      for (int i = 0; i < ids.size(); i++)
        expect_hit(label, ids[i], filler_handle[i]);
      for (int i = 0; i < ids.size(); i++)
        drop_filler(0);
      wait_header_result(probe_id, index);
      wait_quiet(16);
      measured = int'(header_cycle_by_id[probe_id] - transfer_cycle[ticket]);
      seen = result_kind(index) == RESULT_HIT && result_handle(index) == handle;
      if (!seen && !(result_kind(index) == RESULT_UNEXPECTED && late_result_of.exists(probe_id) &&
                     result_handle(late_result_of[probe_id]) == handle))
        fail($sformatf("%s: header %0d cycles after the release neither hit the receive nor was late-matched by it",
                       label, measured));
    endtask

    task automatic crossing_scan(string label, output int worst);
      int measured;
      bit seen;
      worst = 1;
      for (int backlog = 0; backlog < 2; backlog++) begin
        filler_handle.delete();
        filler_match.delete();
        add_fillers(backlog ? WINDOW_SLOTS + 40 : 24, 200);
        for (int distance = 1; distance <= 9; distance++)
          for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
            if (filler_handle.size() < (backlog ? WINDOW_SLOTS + 12 : 12))
              add_fillers(backlog ? 24 : 12, 200);
            crossing_probe(label, 201 + backlog, distance, measured, seen);
            if (!seen && measured + 1 > worst)
              worst = measured + 1;
            if (!seen && measured >= CROSSING_CYCLES)
              fail($sformatf("%s: a header %0d cycles after the update missed the released receive (spill backlog %0d)",
                             label, measured, backlog));
          end
        clear_fillers(label);
      end
    endtask

    // WORKLOAD
    task automatic run_workload();
      real rate;
      int  latency;
      int  worst;
      result_ready_pct = 100;
      send_ready_pct   = 100;
      start_block();

      spread_burst("workload", 0, 256, rate, latency);
      $display("FIGURE window_gbps %0.1f", gbps(rate));
      $display("FIGURE hit_latency_cycles %0d", latency);
      if (gbps(rate) < 800.0)
        fail($sformatf("window hits at %0.1f Gb/s, below 800", gbps(rate)));

      release_burst("workload", 1, 2, 28, rate);
      $display("FIGURE release_burst_gbps %0.1f", gbps(rate));
      if (gbps(rate) < 800.0)
        fail($sformatf("window hits with releases at %0.1f Gb/s, below 800", gbps(rate)));

      crossing_scan("workload", worst);
      $display("FIGURE crossing_cycles %0d", worst);

      drain("workload");
      final_checks("workload");
      $display("FIGURE cycles %0d", cycle);
    endtask

    // Hits on the receives that refill the window, at W + 200 active receives
    // Window full and spill empty: a receive released into the append FIFO
    // reaches the window through the spill, and a header for it follows the
    // hit that makes it one of the oldest WINDOW_DEPTH
    task automatic run_refill_empty_spill();
      result_ready_pct = 100;
      send_ready_pct   = 100;
      start_block();
      for (int distance = 4; distance <= 12; distance++) begin
        logic [63:0] match;
        logic [10:0] handle;
        int          ticket;
        int          first_id;
        int          probe_id;
        int          index;
        int          latency;
        longint      start;
        filler_handle.delete();
        filler_match.delete();
        add_fillers(WINDOW_SLOTS, 0);
        settle();
        match  = unique_match();
        handle = post_receive(200 + distance, model.value[200 + distance] + 1, match);
        settle();
        start    = cycle + 3;
        ticket   = add(200 + distance, 1, start);
        first_id = push_header(filler_match[0], 0, start + distance);
        probe_id = push_header(match, 0, start + distance + 1);
        expect_hit("refill empty spill", first_id, filler_handle[0]);
        drop_filler(0);
        expect_hit("refill empty spill", probe_id, handle);
        wait_header_result(probe_id, index);
        latency = int'(result_log[header_result_of[probe_id]].cycle - header_cycle_by_id[probe_id]) - 1;
        note($sformatf("refill empty spill: header %0d cycles after the update, result latency %0d cycles",
                       header_cycle_by_id[probe_id] - transfer_cycle[ticket], latency));
        if (header_cycle_by_id[probe_id] - transfer_cycle[ticket] >= 7 && latency > HIT_LATENCY)
          fail($sformatf("refill empty spill: a window hit %0d cycles after its receive's update took %0d cycles",
                         header_cycle_by_id[probe_id] - transfer_cycle[ticket], latency));
        clear_fillers("refill empty spill");
      end
      drain("refill empty spill");
      final_checks("refill empty spill");
    endtask

    task automatic run_refill_hits();
      real rate;
      int  latency;
      result_ready_pct = 100;
      send_ready_pct   = 100;
      start_block();
      spread_burst("refill hits", 0, 200, rate, latency);
      if (rate < 0.99)
        fail($sformatf("refill hits: %0.3f hits per cycle (%0.1f Gb/s) over the oldest %0d receives", rate, gbps(rate),
                       WINDOW_SLOTS));
      drain("refill hits");
      final_checks("refill hits");
    endtask

    // DESIGN REVIEW SEQUENCES

    // Header for a receive that is in transit from the spill head to the window
    task automatic review_r1();
      filler_handle.delete();
      filler_match.delete();
      add_fillers(WINDOW_SLOTS + 64, 20);
      wait_spill("R1", 64);
      settle();
      for (int gap = 0; gap <= 3; gap++)
        for (int hits = 1; hits <= 2; hits++) begin
          int     hit_ids[$];
          int     spill_id;
          longint start = cycle + 3;
          logic [10:0] spill_handle = filler_handle[WINDOW_SLOTS + hits - 1];
          for (int i = 0; i < hits; i++)
            hit_ids.push_back(push_header(filler_match[i], 0, start + i));
          spill_id = push_header(filler_match[WINDOW_SLOTS + hits - 1], 0, start + hits + gap);
          for (int i = 0; i < hits; i++)
            expect_hit("R1", hit_ids[i], filler_handle[i]);
          expect_hit($sformatf("R1 (spill head, %0d idle cycles after %0d hits)", gap, hits), spill_id, spill_handle);
          drop_filler(WINDOW_SLOTS + hits - 1);
          for (int i = 0; i < hits; i++)
            drop_filler(0);
          wait_quiet(16);
        end
      clear_fillers("R1");
      note("R1 done");
    endtask

    // Updates at full rate through a release walk, with appends during it
    task automatic review_r2();
      logic [10:0] handle[4];
      logic [63:0] match = unique_match();
      int          ids[5];
      int unsigned sends_before;
      logic [31:0] value;
      for (int receive = 0; receive < 2; receive++) begin
        int     counter = 21 + receive;
        longint start;
        void'(add(counter, 9));
        wait_quiet(8);
        sends_before = send_transfers;
        if (receive) begin
          handle[0] = post_receive(counter, 10, match);
          handle[1] = post_receive(counter, 20, match);
        end else begin
          handle[0] = post_send(counter, 10, unique_match());
          handle[1] = post_send(counter, 20, unique_match());
        end
        wait_quiet(8);
        settle();
        start = cycle + 3;
        for (int i = 0; i < 16; i++)
          void'(add(counter, 1, start + i));
        if (receive) begin
          handle[2] = post_receive(counter, 21, match, 0, 12'hFFF, start + 6);
          handle[3] = post_receive(counter, 25, match, 0, 12'hFFF, start + 14);
        end else begin
          handle[2] = post_send(counter, 21, unique_match(), 12'h123, start + 6);
          handle[3] = post_send(counter, 25, unique_match(), 12'h123, start + 14);
        end
        wait_quiet(32);
        read_counter("R2", counter, value);
        if (value != 25)
          fail($sformatf("R2: counter %0d reads %0d after updates to 25", counter, value));
        if (receive) begin
          settle();
          for (int i = 0; i < 5; i++)
            ids[i] = push_header(match);
          for (int i = 0; i < 4; i++)
            expect_hit("R2 (receives released once, in queue order)", ids[i], handle[i]);
          expect_unexpected("R2 (no receive released twice)", ids[4]);
          wait_quiet(16);
          match_stored_headers("R2");
        end else if (send_transfers - sends_before != 4) begin
          fail($sformatf("R2: %0d sends left the TX port, expected 4", send_transfers - sends_before));
        end
      end
      note("R2 done");
    endtask

    // A command and an update on one counter at offsets -8 to +8
    task automatic review_r3();
      logic [63:0] match[17];
      logic [10:0] handle[17];
      for (int receive = 0; receive < 2; receive++) begin
        int unsigned sends_before = send_transfers;
        for (int offset = -8; offset <= 8; offset++) begin
          int     counter = 30 + receive * 20 + offset + 8;
          int     command_ticket;
          int     update_ticket;
          longint start = cycle + 12;
          logic [255:0] word;
          match[offset + 8] = unique_match();
          handle[offset + 8] = take_handle();
          word = command_word(receive, counter, 1, match[offset + 8], 0, 12'hFFF, handle[offset + 8]);
          command_ticket = push_command(word, start);
          update_ticket  = add(counter, 1, start + offset);
          wait_transfer(command_ticket);
          wait_transfer(update_ticket);
          if (transfer_cycle[update_ticket] - transfer_cycle[command_ticket] != offset)
            note($sformatf("R3: offset %0d was transferred as %0d", offset,
                           transfer_cycle[update_ticket] - transfer_cycle[command_ticket]));
          wait_quiet(24);
        end
        if (receive) begin
          settle();
          for (int i = 0; i < 17; i++)
            expect_hit("R3 (receive released once)", push_header(match[i]), handle[i]);
          for (int i = 0; i < 17; i++)
            expect_unexpected("R3 (receive released once)", push_header(match[i]));
          wait_quiet(16);
          match_stored_headers("R3");
        end else if (send_transfers - sends_before != 17) begin
          fail($sformatf("R3: %0d sends for 17 posts", send_transfers - sends_before));
        end
      end
      note("R3 done");
    endtask

    // A header and the release of its receive at offsets around the crossing
    task automatic review_r4();
      for (int backlog = 0; backlog < 2; backlog++) begin
        filler_handle.delete();
        filler_match.delete();
        if (backlog)
          add_fillers(WINDOW_SLOTS + 16, 70);
        for (int offset = -3; offset <= 10; offset++) begin
          logic [63:0] match = unique_match();
          logic [10:0] handle = post_receive(71, model.value[71] + 1, match);
          int          update_ticket;
          int          id;
          int          index;
          longint      start;
          settle();
          start = cycle + 6;
          update_ticket = add(71, 1, start);
          id = push_header(match, 0, start + offset);
          wait_header_result(id, index);
          wait_quiet(24);
          if (result_kind(index) == RESULT_HIT) begin
            if (result_handle(index) != handle)
              fail($sformatf("R4: header hit handle %0d instead of %0d", result_handle(index), handle));
          end else if (!late_result_of.exists(id) || result_handle(late_result_of[id]) != handle) begin
            fail($sformatf("R4: header %0d cycles after the update went unexpected and its receive never late-matched it",
                           header_cycle_by_id[id] - transfer_cycle[update_ticket]));
          end else if (header_cycle_by_id[id] - transfer_cycle[update_ticket] >= CROSSING_CYCLES) begin
            fail($sformatf("R4: header %0d cycles after the update missed the receive (spill backlog %0d)",
                           header_cycle_by_id[id] - transfer_cycle[update_ticket], backlog));
          end
        end
        clear_fillers("R4");
      end
      note("R4 done");
    endtask

    // A header that misses while an activation searches the unexpected list
    task automatic review_r5();
      logic [63:0] match = unique_match();
      logic [10:0] handle;
      int          first_id;
      int          second_id;
      longint      start;
      for (int i = 0; i < 64; i++)
        void'(push_header(unique_match()));
      wait_quiet(16);
      handle = post_receive(80, model.value[80] + 1, match);
      settle();
      start = cycle + 4;
      void'(add(80, 1, start));
      first_id  = push_header(match, 0, start + 20);
      second_id = push_header(match, 0, start + 21);
      expect_hit("R5 (header behind a searching activation)", first_id, handle);
      expect_unexpected("R5", second_id);
      wait_quiet(16);
      match_stored_headers("R5");
      note("R5 done");
    endtask

    task automatic review_r6();
      real rate;
      release_burst("R6", 90, 91, 6, rate);
      if (rate < 0.99)
        fail($sformatf("R6: %0.3f hits per cycle with releases every 6 cycles", rate));
      note("R6 done");
    endtask

    // Fills the unexpected list until hdr_ready stays low; returns how many it took
    task automatic fill_unexpected(string label, int offered, output int taken, input int limit = 100000,
                                   input logic [11:0] initiator = 0);
      longint last_header;
      for (int i = 0; i < offered; i++)
        void'(push_header(unique_match(), initiator));
      last_header = cycle;
      forever begin
        int previous = header_transfers;
        idle(200);
        if (header_transfers == previous && model.arrived.size() == 0)
          break;
        if (cycle - last_header > limit) begin
          fail($sformatf("%s: header intake never stopped", label));
          break;
        end
      end
      taken = model.stored.size();
      note($sformatf("%s: the unexpected list took %0d headers before hdr_ready stayed low", label, taken));
      if (taken > UNEXPECTED_CAPACITY || taken < UNEXPECTED_CAPACITY - 16)
        fail($sformatf("%s: unexpected list held %0d headers when intake stopped", label, taken));
    endtask

    // Full unexpected list, a header waiting at the port, and the activation
    // that frees a position
    task automatic review_r7();
      int taken;
      fill_unexpected("R7", UNEXPECTED_CAPACITY + 8, taken);
      if (hdr_ready)
        fail("R7: hdr_ready high with the unexpected list full");
      for (int i = 0; i < 24; i++)
        void'(post_receive(81, 0, model.stored[i].data[63:0]));
      wait_quiet(COMPACTION_CYCLES, 20000);
      if (header_queue.size() != 0)
        fail($sformatf("R7: %0d headers still wait at the port after 24 late matches", header_queue.size()));
      match_stored_headers("R7");
      note("R7 done");
    endtask

    // Holes in the unexpected list and in the spill
    task automatic review_r8();
      int          taken;
      int          waiting;
      int          ids[$];
      bstm_header  first_header;
      logic [10:0] kept_handle;
      fill_unexpected("R8", UNEXPECTED_CAPACITY, taken);
      waiting = header_queue.size();
      first_header = model.stored[0];
      for (int i = 1; i < taken; i++)
        void'(post_receive(82, 0, model.stored[i].data[63:0]));
      wait_quiet(COMPACTION_CYCLES, 400000);
      if (model.stored.size() != 1 + waiting)
        fail($sformatf("R8: %0d stored headers left, expected the first one and the %0d that waited at the port",
                       model.stored.size(), waiting));
      for (int i = 0; i < 8; i++)
        ids.push_back(push_header(unique_match()));
      foreach (ids[i])
        expect_unexpected("R8 (miss into a ring with one live entry)", ids[i]);
      wait_quiet(16);
      kept_handle = post_receive(82, 0, first_header.data[63:0]);
      wait_quiet(COMPACTION_CYCLES);
      if (!late_result_of.exists(first_header.data[99:76]) ||
          result_handle(late_result_of[first_header.data[99:76]]) != kept_handle)
        fail("R8: the oldest stored header was not late-matched after compaction");
      match_stored_headers("R8");

      filler_handle.delete();
      filler_match.delete();
      add_fillers(WINDOW_SLOTS + 256, 83);
      wait_spill("R8", 256);
      settle();
      ids.delete();
      for (int i = WINDOW_SLOTS + 1; i < WINDOW_SLOTS + 256; i++)
        ids.push_back(push_header(filler_match[i], 0, cycle + 2 + i));
      foreach (ids[i])
        expect_hit("R8 (spill entries behind a pinned head)", ids[i], filler_handle[WINDOW_SLOTS + 1 + i]);
      for (int i = WINDOW_SLOTS + 255; i > WINDOW_SLOTS; i--)
        drop_filler(i);
      wait_quiet(16);
      add_fillers(8, 83);
      wait_spill("R8", 9);
      settle();
      for (int i = 0; i < 8; i++)
        expect_hit("R8 (releases after the spill emptied around its head)",
                   push_header(filler_match[WINDOW_SLOTS + 1 + i]), filler_handle[WINDOW_SLOTS + 1 + i]);
      for (int i = 0; i < 8; i++)
        drop_filler(WINDOW_SLOTS + 1);
      clear_fillers("R8");
      note("R8 done");
    endtask

    // Random ready on both output ports with a scoreboard that catches duplicates
    task automatic review_r9();
      int ids[$];
      int unsigned sends_before = send_transfers;
      filler_handle.delete();
      filler_match.delete();
      add_fillers(200, 110);
      for (int i = 0; i < 64; i++)
        void'(post_send(111, model.value[111] + 1, unique_match()));
      wait_quiet(16);
      settle();
      for (int pass = 0; pass < 3; pass++) begin
        int percent = pass == 0 ? 50 : (pass == 1 ? 10 : 90);
        result_ready_pct = percent;
        send_ready_pct   = 100 - percent;
        if (pass == 0)
          void'(add(111, 1, cycle + 10));
        ids.delete();
        for (int i = 0; i < 60; i++)
          ids.push_back(push_header(filler_match[i], 0, cycle + 2 + i));
        for (int i = 0; i < 60; i++)
          expect_hit("R9", ids[i], filler_handle[i]);
        for (int i = 0; i < 60; i++)
          drop_filler(0);
      end
      result_ready_pct = 100;
      send_ready_pct   = 100;
      wait_quiet(32);
      if (send_transfers - sends_before != 64)
        fail($sformatf("R9: %0d sends for 64 posts", send_transfers - sends_before));
      clear_fillers("R9");
      note("R9 done");
    endtask

    // Core events on either core edge, and AXI actions once each
    task automatic inject_error(bit update_error, bit odd_edge);
      longint edge_index = cycle + 4;
      if (edge_index[0] != odd_edge)
        edge_index++;
      if (update_error) begin
        void'(push_update({4'h0, 20'd0, 8'd5, 32'd1}, edge_index));
      end else begin
        logic [255:0] word = command_word(1, 5, 0, unique_match(), 0, 12'hFFF, take_handle());
        word[255:252] = 4'h3;
        void'(push_command(word, edge_index));
      end
      wait_quiet(8);
      if (shared_edge(last_activity) == odd_edge)
        note("R10: error transfer landed on the other core edge");
    endtask

    task automatic review_r10();
      int          ids[$];
      logic [31:0] previous;
      logic [31:0] after;
      logic [31:0] value;
      filler_handle.delete();
      filler_match.delete();
      add_fillers(100, 112);
      settle();
      read_register("R10", ADDRESS_HIT, previous);
      hit_fillers("R10", 100, cycle + 2, ids);
      wait_quiet(16);
      read_register("R10", ADDRESS_HIT, after);
      if (after - previous != 100)
        fail($sformatf("R10: STAT_HIT rose by %0d over 100 back-to-back hits", after - previous));

      clear_errors("R10");
      for (int odd = 0; odd < 2; odd++)
        for (int update_error = 0; update_error < 2; update_error++) begin
          inject_error(update_error, odd);
          check_register($sformatf("R10 (error on %s core edge)", odd ? "odd" : "even"), ADDRESS_ERROR,
                         update_error ? 32'h4 : 32'h1);
          clear_errors("R10");
        end

      for (int odd = 0; odd < 2; odd++) begin
        core_reset_pin(0);
        idle(CORE_RESET_CYCLES);
        if (cycle[0] != odd)
          @(negedge clk);
        core_reset_pin(1);
        wait_core_ready();
        idle(4);
        inject_error(1, 0);
        write_register("R10", ADDRESS_ERROR, 32'h4);
        model.clear_errors(4'h4);
        idle(16);
        check_errors("R10 (clear acts once)");
        inject_error(1, 1);
        idle(16);
        check_errors("R10 (clear acts once)");
        clear_errors("R10");
        void'(add(9, 7 + odd));
        wait_quiet(8);
        read_counter("R10", 9, value);
        if (value != 7 + odd)
          fail($sformatf("R10: counter read after a reset released on the %s edge gives %0d", odd ? "odd" : "even",
                         value));
      end
      note("R10 done");
    endtask

    task automatic run_review();
      result_ready_pct = 100;
      send_ready_pct   = 100;
      start_block();
      review_r1();
      review_r2();
      review_r3();
      review_r4();
      review_r5();
      review_r6();
      review_r7();
      review_r8();
      review_r9();
      review_r10();
      drain("review");
      final_checks("review");
    endtask

    // SECOND REVIEW SEQUENCES
    task automatic second_s1();
      real rate;
      int  latency;
      sustained_burst("S1", 120, rate, latency);
      if (rate < 0.99)
        fail($sformatf("S1: %0.3f hits per cycle with a spill backlog", rate));
      note("S1 done");
    endtask

    // A receive moving from the append FIFO to the spill while its header is resolved
    task automatic second_s2();
      filler_handle.delete();
      filler_match.delete();
      add_fillers(WINDOW_SLOTS + 8, 121);
      wait_spill("S2", 8);
      for (int distance = 0; distance <= 15; distance++) begin
        logic [63:0] match = unique_match();
        logic [10:0] handle = post_receive(122, model.value[122] + 1, match);
        int          ticket;
        int          id;
        int          index;
        longint      start;
        settle();
        start = cycle + 4;
        ticket = add(122, 1, start);
        id = push_header(match, 0, start + distance);
        wait_header_result(id, index);
        wait_quiet(24);
        if (header_cycle_by_id[id] - transfer_cycle[ticket] >= CROSSING_CYCLES &&
            (result_kind(index) != RESULT_HIT || result_handle(index) != handle))
          fail($sformatf("S2: header %0d cycles after the release of a receive bound for the spill gave %h",
                         header_cycle_by_id[id] - transfer_cycle[ticket], result_log[index].data));
      end
      clear_fillers("S2");
      note("S2 done");
    endtask

    // A late match while res_ready is low and headers are in flight
    task automatic second_s3();
      logic [63:0] stored_match = unique_match();
      int          stored_id;
      logic [10:0] handle;
      int          ids[$];
      bit          intake_stopped = 0;
      longint      start;
      stored_id = push_header(stored_match);
      expect_unexpected("S3", stored_id);
      filler_handle.delete();
      filler_match.delete();
      add_fillers(WINDOW_SLOTS + 8, 123);
      handle = post_receive(124, model.value[124] + 1, stored_match);
      settle();
      result_ready_pct = 0;
      start = cycle + 2;
      for (int i = 0; i < 30; i++)
        ids.push_back(push_header(filler_match[i], 0, start + i));
      void'(add(124, 1, start + 10));
      repeat (200) begin
        @(negedge clk);
        if (hdr_valid && !hdr_ready)
          intake_stopped = 1;
      end
      if (!intake_stopped)
        fail("S3: hdr_ready never fell with res_ready held low");
      result_ready_pct = 100;
      for (int i = 0; i < 30; i++)
        expect_hit("S3", ids[i], filler_handle[i]);
      for (int i = 0; i < 30; i++)
        drop_filler(0);
      wait_quiet(16);
      if (!late_result_of.exists(stored_id) || result_handle(late_result_of[stored_id]) != handle)
        fail("S3: the late match made while res_ready was low is missing");
      clear_fillers("S3");
      note("S3 done");
    endtask

    // Unexpected list full by position with many dead entries, then results
    // after compaction
    task automatic second_s4_s5();
      int          taken;
      int          ids[$];
      bstm_header  kept[$];
      fill_unexpected("S4", UNEXPECTED_CAPACITY, taken);
      for (int i = 1; i < taken; i += 2)
        void'(post_receive(125, 0, model.stored[i].data[63:0]));
      wait_quiet(COMPACTION_CYCLES, 400000);
      for (int i = 0; i < 64; i++)
        ids.push_back(push_header(unique_match()));
      foreach (ids[i])
        expect_unexpected("S4 (intake resumes by compaction)", ids[i]);
      wait_quiet(16);
      note($sformatf("S4: %0d headers stored after compaction", model.stored.size()));

      // Late matches from the middle and the end first, then in age order; the
      // model checks every message id
      kept = model.stored;
      for (int i = 0; i < 8; i++)
        void'(post_receive(126, 0, kept[kept.size() / 2 + i].data[63:0]));
      for (int i = 1; i <= 8; i++)
        void'(post_receive(126, 0, kept[kept.size() - i].data[63:0]));
      wait_quiet(COMPACTION_CYCLES);
      for (int i = 0; i < 8; i++)
        if (!late_result_of.exists(kept[kept.size() / 2 + i].data[99:76]) ||
            !late_result_of.exists(kept[kept.size() - 1 - i].data[99:76]))
          fail("S5: a stored header moved by compaction was not late-matched by its receive");
      match_stored_headers("S5");
      note("S4 and S5 done");
    endtask

    // RELEASE WALK AGAINST A FULL TX QUEUE
    // With tx_ready low the TX queue fills and the walk stops with sends held
    // in the counter unit. An update to the walking counter then carries out of
    // the low byte of its value, and the last post waits for that carry.
    task automatic send_stall();
      int          counter = free_counter();
      logic [31:0] base = model.value[counter];
      logic [31:0] first_value = {base[31:8] + 24'd1, 8'd200};
      logic [31:0] value;
      send_ready_pct = 0;
      repeat (12)
        void'(post_send(counter, first_value, unique_match()));
      void'(post_send(counter, first_value + 100, unique_match()));
      wait_quiet(16);
      void'(add(counter, first_value - base));
      wait_quiet(100);
      void'(add(counter, 100));
      wait_quiet(200);
      send_ready_pct = 100;
      for (int i = 0; i < 400 && model.unsent_sends() != 0; i++)
        idle();
      wait_quiet(32);
      if (model.unsent_sends() != 0)
        fail($sformatf("TX stall: %0d sends due after tx_ready rose", model.unsent_sends()));
      read_counter("TX stall", counter, value);
      if (value !== model.value[counter])
        fail($sformatf("TX stall: counter %0d reads %h, expected %h", counter, value, model.value[counter]));
      note("TX stall done");
    endtask

    // RECEIVES FOUND IN THE APPEND FIFO
    // Eight receives are released during a burst of window hits, so they wait
    // in the append FIFO behind the refills. A header for one of them then
    // misses the window and the spill, and takes it from the append FIFO.
    task automatic append_search(string label, int counter, int first_probe_counter, int probe);
      int          ids[$];
      logic [10:0] probe_handle[8];
      logic [63:0] probe_match[8];
      int          probe_id;
      longint      start;
      filler_handle.delete();
      filler_match.delete();
      add_fillers(160, counter);
      for (int i = 0; i < 8; i++) begin
        probe_match[i]  = unique_match();
        probe_handle[i] = post_receive(first_probe_counter + i, model.value[first_probe_counter + i] + 1,
                                       probe_match[i]);
      end
      wait_spill(label, 160 - WINDOW_SLOTS);
      settle();
      start = cycle + 2;
      for (int i = 0; i < 8; i++)
        void'(add(first_probe_counter + i, 1, start + 16 + 8 * i));
      for (int i = 0; i < 96; i++)
        ids.push_back(push_header(filler_match[i], 0, start + i));
      probe_id = push_header(probe_match[probe], 0, start + 96);
      foreach (ids[i])
        expect_hit(label, ids[i], filler_handle[i]);
      expect_hit(label, probe_id, probe_handle[probe]);
      foreach (ids[i])
        drop_filler(0);
      clear_fillers(label);
      for (int i = 0; i < 8; i++)
        if (i != probe)
          expect_hit(label, push_header(probe_match[i]), probe_handle[i]);
      wait_quiet(16);
      note($sformatf("%s done", label));
    endtask

    // COMPACTION FROM A FREED HEAD
    // Sixteen headers behind the oldest stored one are late-matched while the
    // list is one header short of its compaction threshold. A header that
    // misses then fills it while the receive for the oldest header waits, so
    // the compaction starts as the head steps over seventeen freed positions.
    task automatic compaction_at_freed_head(string label);
      int          counter = 132;
      logic [31:0] threshold = model.value[counter] + 1;
      longint      start;
      for (int i = 0; i < UNEXPECTED_CAPACITY - 10; i++)
        void'(push_header(unique_match()));
      wait_quiet(32);
      for (int i = 1; i <= 16; i++)
        void'(post_receive(free_counter(), 0, model.stored[i].data[63:0]));
      wait_quiet(32);
      void'(post_receive(counter, threshold, model.stored[0].data[63:0]));
      wait_quiet(16);

      start = cycle + 2;
      void'(add(counter, 1, start));
      void'(push_header(unique_match(), 0, start + 3));
      wait_quiet(COMPACTION_CYCLES, 20000);
      match_stored_headers(label);
      note($sformatf("%s done", label));
    endtask

    // COMPACTION FROM A HEAD FREED BY ITS LATE MATCH
    // The list holds 502 headers, one of them dead, so one more header makes a
    // compaction due. That header misses and searches the spill while the
    // receive for the oldest stored header waits behind it. Once the header is
    // stored, the receive starts its search before the compaction can, and the
    // compaction starts in the cycle after the receive frees the head.
    task automatic compaction_at_matched_head(string label);
      int          counter = 133;
      logic [31:0] threshold;
      logic [10:0] handle;
      int          oldest_id;
      int          id;
      longint      start;
      filler_handle.delete();
      filler_match.delete();
      add_fillers(WINDOW_SLOTS + 16, 134);
      wait_spill(label, 16);
      for (int i = 0; i < UNEXPECTED_CAPACITY - 10; i++)
        void'(push_header(unique_match()));
      wait_quiet(32);
      void'(post_receive(free_counter(), 0, model.stored[40].data[63:0]));
      wait_quiet(32);

      threshold = model.value[counter] + 1;
      oldest_id = model.stored[0].data[99:76];
      handle = post_receive(counter, threshold, model.stored[0].data[63:0]);
      settle();
      start = cycle + 2;
      id = push_header(unique_match(), 0, start);
      void'(add(counter, 1, start + 8));
      expect_unexpected(label, id);
      wait_quiet(COMPACTION_CYCLES, 20000);
      if (!late_result_of.exists(oldest_id) || result_handle(late_result_of[oldest_id]) != handle)
        fail($sformatf("%s: the oldest stored header was not late-matched by its receive", label));
      else if (late_result_of[oldest_id] < header_result_of[id])
        fail($sformatf("%s: the late match left ahead of a header transferred 8 cycles before its update", label));
      check_register({label, " STATUS stored headers"}, ADDRESS_STATUS, {6'd0, 10'(model.stored.size()), 16'd0},
                     32'h03FF_0000);

      match_stored_headers(label);
      clear_fillers(label);
      note($sformatf("%s done", label));
    endtask

    task automatic run_second();
      result_ready_pct = 100;
      send_ready_pct   = 100;
      start_block();
      second_s1();
      second_s2();
      second_s3();
      second_s4_s5();
      send_stall();
      append_search("append search 3", 130, 140, 3);
      append_search("append search 7", 131, 150, 7);
      compaction_at_freed_head("compaction at a freed head");
      compaction_at_matched_head("compaction at a matched head");
      drain("second review");
      final_checks("second review");
    endtask

    // CAPACITIES AT THEIR LIMITS
    // Receives released as their commands arrive (threshold 0 on counters
    // with empty queues), none of them matched by a header
    task automatic post_released_receives(int count, int first_counter, int counters, logic [11:0] initiator);
      for (int i = 0; i < count; i++) begin
        logic [63:0] match = unique_match();
        filler_match.push_back(match);
        filler_handle.push_back(post_receive(first_counter + i % counters, 0, match, 0, initiator));
      end
    endtask

    // Active set and unexpected list both full, then a receive for the
    // oldest stored header: its late match needs no place in the active set
    task automatic run_full_list();
      int          taken;
      bstm_header  oldest;
      logic [10:0] handle;
      int          oldest_id;
      longint      start;
      result_ready_pct = 100;
      send_ready_pct   = 100;
      start_block();
      filler_handle.delete();
      filler_match.delete();

      post_released_receives(WINDOW_SLOTS + 264, 0, 250, 12'h001);
      wait_quiet(32);
      wait_spill("full list", 256);

      // Every miss searches the whole spill, about 260 cycles a header
      fill_unexpected("full list", UNEXPECTED_CAPACITY + 18, taken, 300000, 12'h002);
      if (hdr_ready)
        fail("full list: hdr_ready high with the unexpected list full");

      // Each late match leaves one free position, which reopens intake on
      // a full list, and the next waiting header fills it again
      for (int receive = 1; receive <= 2; receive++) begin
        oldest = model.stored[0];
        oldest_id = oldest.data[99:76];
        handle = post_receive(free_counter(), 0, oldest.data[63:0], 0, oldest.data[75:64]);
        start = cycle;
        while (!late_result_of.exists(oldest_id)) begin
          @(negedge clk);
          if (cycle - start > 4000) begin
            fail($sformatf("full list: no late match of the oldest stored header (message id %0d) within 4000 cycles of receive %0d, hdr_ready %b (%s)",
                           oldest_id, receive, hdr_ready, bench_state()));
            finish_run();
            return;
          end
        end
        if (result_handle(late_result_of[oldest_id]) != handle)
          fail($sformatf("full list: late match of message id %0d names handle %0d, expected %0d", oldest_id,
                         result_handle(late_result_of[oldest_id]), handle));
        note($sformatf("full list: late match %0d cycles after receive %0d was offered", cycle - start, receive));
        start = cycle;
        while (!hdr_ready) begin
          @(negedge clk);
          if (cycle - start > 2000) begin
            fail($sformatf("full list: hdr_ready still low 2000 cycles after late match %0d freed a list position",
                           receive));
            finish_run();
            return;
          end
        end
        if (receive == 1) begin
          idle(16);
          check_register("full list STATUS stored headers", ADDRESS_STATUS, {6'd0, 10'(taken - 1), 16'd0},
                         32'h03FF_0000);
        end
      end

      // One receive for each stored header frees the list before the active
      // set is emptied, since no header could reach the window
      foreach (model.stored[i])
        void'(post_receive(free_counter(), 0, model.stored[i].data[63:0], 0, model.stored[i].data[75:64]));
      wait_quiet(COMPACTION_CYCLES, 400000);
      filler_handle.delete();
      filler_match.delete();
      drain("full list");
      final_checks("full list");
    endtask

    // CNT_VALUE read and write while receive releases wait for room in a
    // full active set
    task automatic run_counter_read();
      logic [31:0] value;
      logic [1:0]  read_response;
      logic [1:0]  write_response;
      bit          read_completed;
      bit          write_completed;
      int          read_latency;
      int          write_latency;
      longint      read_edge;
      longint      write_edge;
      result_ready_pct = 100;
      send_ready_pct   = 100;
      axi_ready_pct    = 100;
      start_block();
      filler_handle.delete();
      filler_match.delete();
      write_register("counter read", ADDRESS_CNT_INDEX, 0);
      write_register("counter read", ADDRESS_HIT, 0);
      note($sformatf("counter read: STAT_HIT write answered %0d clk_axi cycles after AW and W were valid, %0d after they were taken",
                     axi_latency, axi_taken_latency));

      void'(add(0, 42));
      wait_quiet(16);
      post_released_receives(WINDOW_SLOTS + 264, 1, 200, 12'hFFF);
      wait_quiet(32);
      wait_spill("counter read", 256);
      for (int i = 0; i < 8; i++)
        void'(post_receive(201 + i, 0, unique_match()));
      idle(300);

      read_completed  = 0;
      write_completed = 0;
      fork
        begin
          axi_read(ADDRESS_CNT_VALUE, value, read_response, read_completed, 600);
          read_latency = axi_latency;
          read_edge = axi_response_edge;
        end
        begin
          idle(200);
          axi_write(ADDRESS_CNT_VALUE, 32'h0, 4'hF, write_response, write_completed, 400);
          write_latency = axi_latency;
          write_edge = axi_response_edge;
        end
      join

      // The slave serves one request at a time, so a write that was valid
      // during the read counts from the read's response
      if (read_completed && write_completed && write_edge - read_edge < write_latency)
        write_latency = int'(write_edge - read_edge);
      if (!read_completed)
        fail("counter read: CNT_VALUE read not answered while releases wait for the active set");
      else if (read_latency > 13 || read_response != OKAY || value != 42)
        fail($sformatf("counter read: CNT_VALUE read answered %h (%b) after %0d clk_axi cycles, expected 42 (OKAY) within 13",
                       value, read_response, read_latency));
      if (!write_completed)
        fail("counter read: CNT_VALUE write not answered while releases wait for the active set");
      else if (write_latency > 8 || write_response != OKAY)
        fail($sformatf("counter read: CNT_VALUE write answered %b %0d clk_axi cycles after the slave could take it (%0d after AW and W were taken), expected OKAY after 8",
                       write_response, write_latency, axi_taken_latency));
      if (!read_completed || !write_completed) begin
        finish_run();
        return;
      end
      note($sformatf("counter read: CNT_VALUE read answered after %0d, write after %0d clk_axi cycles", read_latency,
                     write_latency));

      clear_fillers("counter read");
      drain("counter read");
      final_checks("counter read");
    endtask

    // Receives hit in the append FIFO while the spill is full, then one more
    // receive and a send behind it
    task automatic run_append_room();
      int          counter = 255;
      int          send_counter = 254;
      int          send_ticket;
      int          sends_before;
      longint      start;
      result_ready_pct = 100;
      send_ready_pct   = 100;
      start_block();
      filler_handle.delete();
      filler_match.delete();

      sends_before = send_transfers;
      void'(post_send(send_counter, 0, unique_match()));
      start = cycle;
      wait_quiet(16);
      note($sformatf("append room: send with an idle block left %0d cycles after it was offered",
                     last_activity - start));

      post_released_receives(WINDOW_SLOTS + 259, 0, 250, 12'hFFF);
      wait_quiet(32);
      wait_spill("append room", 256);

      for (int round = 1; round <= 6; round++) begin
        logic [63:0] match = unique_match();
        logic [10:0] handle;
        int          command_ticket;
        int          update_ticket;
        int          id;
        int          index;
        handle = post_receive(counter, model.value[counter] + 1, match);
        command_ticket = next_ticket - 1;
        wait_transfer(command_ticket, 2000);
        settle();
        update_ticket = add(counter, 1);
        wait_transfer(update_ticket, 2000);
        id = push_header(match, 0, transfer_cycle[update_ticket] + 100);
        wait_header_result(id, index, 4000);
        if (result_kind(index) != RESULT_HIT || result_handle(index) != handle)
          fail($sformatf("append room: header %0d cycles after the update for receive %0d of counter %0d gave %h, expected a hit on handle %0d",
                         header_cycle_by_id[id] - transfer_cycle[update_ticket], round, counter,
                         result_log[index].data, handle));
      end

      sends_before = send_transfers;
      send_ticket = push_command(command_word(0, send_counter, model.value[send_counter], unique_match(), 0,
                                              12'h123, take_handle()));
      start = cycle;
      while (send_transfers == sends_before) begin
        @(negedge clk);
        if (cycle - start > 64) begin
          fail($sformatf("append room: send with its threshold reached not on the TX port 64 cycles after it was offered (command %s)",
                         transfer_cycle.exists(send_ticket) ? "taken" : "not taken"));
          break;
        end
      end
      if (send_transfers != sends_before)
        note($sformatf("append room: send left %0d cycles after it was offered", cycle - start));

      // A receive that missed its header leaves the model behind the block
      if (model.failure_count != 0) begin
        finish_run();
        return;
      end

      clear_fillers("append room");
      drain("append room");
      final_checks("append room");
    endtask

    // REGISTERS
    task automatic run_registers();
      logic [11:0] unmapped [8] = '{12'h028, 12'h02C, 12'h040, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h006};
      logic [11:0] read_only [7] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_HIT, ADDRESS_UNEXPECTED, ADDRESS_LATE,
                                     ADDRESS_RELEASE, ADDRESS_CNT_VALUE};
      logic [31:0] data;
      logic [1:0]  response;
      bit          completed;
      logic [31:0] value;
      int          ticket;
      axi_ready_pct = 60;
      start_block();

      check_register("ID", ADDRESS_ID, 32'h4253_544D);
      axi_ready_pct = 100;
      check_register("ID", ADDRESS_ID, 32'h4253_544D);
      note($sformatf("ID read answered %0d clk_axi cycles after ARVALID", axi_latency));
      if (axi_latency > 8)
        fail($sformatf("ID read answered %0d clk_axi cycles after ARVALID, more than 8", axi_latency));
      write_register("CNT_INDEX", ADDRESS_CNT_INDEX, 32'h0);
      note($sformatf("CNT_INDEX write answered %0d clk_axi cycles after AWVALID and WVALID", axi_latency));
      if (axi_latency > 4)
        fail($sformatf("CNT_INDEX write answered %0d clk_axi cycles after AWVALID and WVALID, more than 4",
                       axi_latency));
      axi_ready_pct = 60;
      check_register("CTRL", ADDRESS_CTRL, 32'h1);
      write_register("CTRL", ADDRESS_CTRL, 32'hFFFF_FFFF);
      check_register("CTRL other bits", ADDRESS_CTRL, 32'h1);
      write_register("CTRL", ADDRESS_CTRL, 32'h0);
      check_register("CTRL", ADDRESS_CTRL, 32'h0);
      idle(24);
      check_register("STATUS cmd_enable", ADDRESS_STATUS, 32'h1, 32'h3);
      ticket = push_command(command_word(0, 3, 5, unique_match(), 0, 12'h1, take_handle()));
      idle(64);
      if (transfer_cycle.exists(ticket))
        fail("CTRL: a command was taken with cmd_enable 0");
      write_register("CTRL", ADDRESS_CTRL, 32'h1);
      wait_transfer(ticket, 200);
      check_register("STATUS cmd_enable", ADDRESS_STATUS, 32'h3, 32'h3);

      for (int strobe = 0; strobe < 15; strobe++) begin
        write_register("CTRL partial strobe", ADDRESS_CTRL, 32'h0, OKAY, strobe[3:0]);
        check_register("CTRL partial strobe", ADDRESS_CTRL, 32'h1);
      end

      write_register("CNT_INDEX", ADDRESS_CNT_INDEX, 32'h1FF);
      check_register("CNT_INDEX width", ADDRESS_CNT_INDEX, 32'hFF);
      write_register("CNT_INDEX", ADDRESS_CNT_INDEX, 32'hFFFF_FF05);
      check_register("CNT_INDEX width", ADDRESS_CNT_INDEX, 32'h05);
      write_register("CNT_INDEX partial strobe", ADDRESS_CNT_INDEX, 32'h77, OKAY, 4'h1);
      check_register("CNT_INDEX partial strobe", ADDRESS_CNT_INDEX, 32'h05);

      // Read and write in one cycle: the write goes first
      for (int i = 0; i < 4; i++) begin
        logic [1:0] write_response;
        bit         write_completed;
        fork
          axi_write(ADDRESS_CNT_INDEX, 32'h10 + i, 4'hF, write_response, write_completed);
          axi_read(ADDRESS_CNT_INDEX, data, response, completed);
        join
        if (!completed || !write_completed || response != OKAY || write_response != OKAY || data != 32'h10 + i)
          fail($sformatf("read and write of CNT_INDEX in one cycle: read %h (%b), expected %h", data, response,
                         32'h10 + i));
      end

      // Two writes to one register: the later wins
      write_register("CNT_INDEX", ADDRESS_CNT_INDEX, 32'h3);
      write_register("CNT_INDEX", ADDRESS_CNT_INDEX, 32'h4);
      check_register("two writes to CNT_INDEX", ADDRESS_CNT_INDEX, 32'h4);

      // Address and data in different cycles
      axi_write_split(ADDRESS_CNT_INDEX, 32'h21, 4'hF, 3, 0, response, completed);
      if (!completed || response != OKAY)
        fail("write with the address three cycles after the data did not complete");
      check_register("CNT_INDEX after split write", ADDRESS_CNT_INDEX, 32'h21);
      axi_write_split(ADDRESS_CNT_INDEX, 32'h22, 4'hF, 0, 4, response, completed);
      if (!completed || response != OKAY)
        fail("write with the data four cycles after the address did not complete");
      check_register("CNT_INDEX after split write", ADDRESS_CNT_INDEX, 32'h22);

      // Addresses outside the map
      foreach (unmapped[i]) begin
        logic [11:0] address = unmapped[i];
        write_register("unmapped", address, 32'hFFFF_FFFF, SLVERR);
        read_register("unmapped", address, data, SLVERR);
        if (data != 0)
          fail($sformatf("read of unmapped address %h returned %h", address, data));
      end

      // Writes to read-only registers change nothing
      foreach (read_only[i]) begin
        logic [11:0] address = read_only[i];
        axi_write(address, 32'h5A5A_5A5A, 4'hF, response, completed);
        if (!completed || response != OKAY)
          fail($sformatf("write to read-only %h: %s, response %b", address,
                         completed ? "completed" : "hung", response));
      end
      check_register("ID after a write", ADDRESS_ID, 32'h4253_544D);

      // Writes to core state with the counter unit held
      // Sends stuck behind tx_ready low keep a release walk open, and a read of
      // another counter waits for the walk. Only a read of CNT_VALUE waits for
      // the counter unit, so a write to it must be answered as soon as a write
      // to a statistic.
      begin
        int counter = free_counter();
        int other = (counter + 1) % 256;
        int statistic_latency;
        send_ready_pct = 0;
        for (int i = 0; i < 16; i++)
          void'(post_send(counter, model.value[counter] + 1, unique_match()));
        wait_quiet(16);
        void'(add(counter, 1));
        wait_quiet(64);
        write_register("CNT_INDEX, walk held", ADDRESS_CNT_INDEX, other);
        axi_ready_pct = 100;
        write_register("STAT_HIT, walk held", ADDRESS_HIT, 32'h5A5A_5A5A);
        statistic_latency = axi_latency;
        axi_latency = -1;
        write_register("CNT_VALUE, walk held", ADDRESS_CNT_VALUE, 32'h5A5A_5A5A);
        if (axi_latency >= 0) begin
          note($sformatf("writes with the walk held answered after %0d (STAT_HIT) and %0d (CNT_VALUE) clk_axi cycles",
                         statistic_latency, axi_latency));
          if (axi_latency > statistic_latency)
            fail($sformatf("CNT_VALUE write waited %0d clk_axi cycles for the held counter unit, a statistic write %0d",
                           axi_latency, statistic_latency));
        end

        // The read must wait, or the check above proves nothing
        axi_latency = -1;
        fork
          read_register("CNT_VALUE, walk held", ADDRESS_CNT_VALUE, value);
          begin
            idle(400);
            send_ready_pct = 100;
          end
        join
        if (axi_latency >= 0) begin
          note($sformatf("CNT_VALUE read with the walk held answered after %0d clk_axi cycles", axi_latency));
          if (axi_latency < 150)
            fail($sformatf("CNT_VALUE read answered after %0d clk_axi cycles: the walk did not hold the counter unit",
                           axi_latency));
        end
        if (value != model.value[other])
          fail($sformatf("CNT_VALUE with the walk held reads %h, expected %h", value, model.value[other]));
        axi_ready_pct = 60;
        wait_quiet(32);
        if (model.unsent_sends() != 0)
          fail($sformatf("walk held: %0d sends due after tx_ready rose", model.unsent_sends()));
      end

      // STATUS counts
      filler_handle.delete();
      filler_match.delete();
      add_fillers(WINDOW_SLOTS + 8, 140);
      for (int i = 0; i < 3; i++)
        void'(push_header(unique_match()));
      settle();
      check_register("STATUS counts", ADDRESS_STATUS, {6'd0, 10'd3, 5'd0, 9'd8, 2'b11});

      // Each error flag, then clears bit by bit
      clear_errors("ERROR");
      begin
        logic [255:0] word = command_word(0, 141, 0, 0, 0, 0, take_handle());
        word[230] = 1'b1;
        void'(push_command(word));
        void'(post_send(142, 50, unique_match()));
        void'(post_send(142, 40, unique_match()));
        void'(push_update({4'h1, 20'h00010, 8'd143, 32'd1}));
        void'(add(144, 32'hFFFF_FFF0));
        void'(add(144, 32'h20));
      end
      settle();
      check_register("ERROR all flags", ADDRESS_ERROR, 32'hF);
      write_register("ERROR partial strobe", ADDRESS_ERROR, 32'hF, OKAY, 4'h1);
      write_register("ERROR zero", ADDRESS_ERROR, 32'h0);
      check_register("ERROR after no-op writes", ADDRESS_ERROR, 32'hF);
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        write_register("ERROR clear", ADDRESS_ERROR, 32'h1 << bit_index);
        model.clear_errors(4'h1 << bit_index);
        idle(8);
        check_errors($sformatf("ERROR after clearing bit %0d", bit_index));
      end
      // A clear that meets a new error: once the error lands after the clear
      // it must stay set
      begin
        bit set_seen = 0;
        for (int offset = 0; offset <= 14; offset++) begin
          logic [1:0] write_response;
          bit         write_completed;
          void'(push_update({4'h0, 20'd0, 8'd5, 32'd1}));
          wait_quiet(8);
          idle(8);
          fork
            axi_write(ADDRESS_ERROR, 32'h4, 4'hF, write_response, write_completed);
            begin
              int previous = axi_requests;
              while (axi_requests == previous)
                @(negedge clk);
              void'(push_update({4'h0, 20'd0, 8'd5, 32'd1}, axi_request_cycle + offset));
            end
          join
          wait_quiet(8);
          idle(16);
          read_register("ERROR clear meeting an error", ADDRESS_ERROR, data);
          if (set_seen && !data[2])
            fail($sformatf("ERROR.UPDATE cleared by a clear that an error %0d cycles later follows", offset));
          set_seen = set_seen || data[2];
          model.error_update = data[2];
        end
        if (!set_seen)
          fail("ERROR.UPDATE never stayed set when an error followed its clear");
        clear_errors("ERROR");
      end

      read_counter("saturated counter", 144, value);
      if (value != 32'hFFFF_FFFF)
        fail($sformatf("saturated counter reads %h", value));

      // Counter reads with updates in flight
      for (int i = 0; i < 6; i++) begin
        for (int j = 0; j < 12; j++)
          void'(add(145, 3));
        idle($urandom_range(20));
        read_counter("CNT_VALUE in flight", 145, value);
        if (!model.value_held(145, value, axi_request_cycle - 16, cycle))
          fail($sformatf("CNT_VALUE in flight reads %0d, not held between the address and the data", value));
        wait_quiet(8);
      end

      // Core state while the core is in reset and clearing
      core_reset_pin(0);
      idle(CORE_RESET_CYCLES);
      core_reset_pin(1);
      read_register("STAT_HIT in reset", ADDRESS_HIT, data, SLVERR);
      write_register("ERROR in reset", ADDRESS_ERROR, 32'hF, SLVERR);
      read_register("CNT_VALUE in reset", ADDRESS_CNT_VALUE, data, SLVERR);
      check_register("STATUS in reset", ADDRESS_STATUS, 32'h0, 32'h1);
      check_register("ID in reset", ADDRESS_ID, 32'h4253_544D);
      wait_core_ready();
      idle(8);
      check_statistics("after core reset");
      read_counter("after core reset", 145, value);
      if (value != 0)
        fail($sformatf("counter reads %0d after the core reset", value));
      check_register("CTRL after core reset", ADDRESS_CTRL, 32'h1);
      filler_handle.delete();
      filler_match.delete();
      drain("registers");
      final_checks("registers");
    endtask

    // RESETS
    task automatic reset_in_traffic(string label, int kind, int length, int traffic_cycles);
      fork
        random_traffic(traffic_cycles);
        begin
          idle($urandom_range(traffic_cycles / 2, traffic_cycles / 4));
          note($sformatf("%s: %s reset of %0d cycles in traffic", label,
                         kind == 0 ? "core" : (kind == 1 ? "AXI" : "core and AXI"), length));
          case (kind)
            0: core_reset(length);
            1: axi_reset(length);
            default: fork
              core_reset(CORE_RESET_CYCLES);
              begin
                idle($urandom_range(3));
                axi_reset(AXI_RESET_CYCLES);
              end
            join
          endcase
          if (kind != 1)
            wait_core_ready();
          if (kind != 0) begin
            idle(4);
            check_register({label, " CTRL after the AXI reset"}, ADDRESS_CTRL, 0);
            check_register({label, " CNT_INDEX after the AXI reset"}, ADDRESS_CNT_INDEX, 0);
            enable_commands();
          end
        end
      join
      drain(label);
      final_checks(label);
    endtask

    task automatic first_access_after_core_reset();
      int id;
      int command_ticket;
      int update_ticket;
      core_reset_pin(0);
      idle(CORE_RESET_CYCLES);
      id = push_header(unique_match());
      command_ticket = push_command(command_word(0, 150, 1, unique_match(), 0, 12'h7, take_handle()));
      update_ticket = add(150, 1);
      core_reset_pin(1);
      wait_transfer(update_ticket, CLEAR_CYCLES + 200);
      wait_transfer(command_ticket, 40);
      note($sformatf("first access after the core reset: update taken %0d cycles after the pin rose",
                     transfer_cycle[update_ticket] - core_rise_edge));
      expect_unexpected("first access after the core reset", id);
      wait_quiet(16);
      match_stored_headers("first access after the core reset");
    endtask

    task automatic first_access_after_axi_reset();
      logic [31:0] data;
      logic [1:0]  response;
      bit          completed;
      axi_reset_pin(0);
      idle(2 * AXI_RESET_CYCLES - 1);
      axi_reset_pin(1);
      axi_read(ADDRESS_ID, data, response, completed);
      if (!completed || response != OKAY || data != 32'h4253_544D)
        fail($sformatf("first read after the AXI reset: %h (%b)", data, response));
      write_register("first write after the AXI reset", ADDRESS_CNT_INDEX, 32'h33);
      check_register("first write after the AXI reset", ADDRESS_CNT_INDEX, 32'h33);
      check_register("CTRL after the AXI reset", ADDRESS_CTRL, 0);
      enable_commands();
    endtask

    task automatic reset_after_request(bit core, int offset, int requests_before);
      while (axi_requests == requests_before)
        @(negedge clk);
      idle(offset);
      if (core)
        core_reset(CORE_RESET_CYCLES);
      else
        axi_reset(AXI_RESET_CYCLES);
    endtask

    task automatic inject_command_and_update_errors();
      logic [255:0] word = command_word(0, 5, 0, unique_match(), 0, 0, take_handle());
      word[255:252] = 4'h0;
      void'(push_command(word));
      void'(push_update({4'h2, 20'd0, 8'd5, 32'd1}));
      wait_quiet(8);
      idle(16);
    endtask

    task automatic resets_across_clocks();
      logic [31:0] data;
      logic [1:0]  response;
      bit          completed;
      int          previous;
      for (int offset = 0; offset < 12; offset++) begin
        string label = $sformatf("reset %0d cycles into a transfer", offset);

        // AXI reset during an ERROR clear
        inject_command_and_update_errors();
        previous = axi_requests;
        fork
          axi_write(ADDRESS_ERROR, 32'h4, 4'hF, response, completed);
          reset_after_request(0, offset, previous);
        join
        idle(8);
        enable_commands();
        read_register(label, ADDRESS_ERROR, data);
        if (data[0] != 1 || (completed && response == OKAY && data[2] != 0))
          fail($sformatf("%s: ERROR reads %h after an AXI reset during its clear (write %s)", label, data,
                         completed ? "completed" : "cut off"));
        model.error_update = data[2];
        inject_command_and_update_errors();
        check_errors({label, ", no repeated clear"});
        clear_errors(label);

        // AXI reset during a counter read
        void'(add(151, 1 + offset));
        void'(add(152, 100 + offset));
        wait_quiet(8);
        write_register(label, ADDRESS_CNT_INDEX, 151);
        previous = axi_requests;
        fork
          axi_read(ADDRESS_CNT_VALUE, data, response, completed);
          reset_after_request(0, offset, previous);
        join
        if (completed && (response != OKAY || data != model.value[151]))
          fail($sformatf("%s: counter read cut by an AXI reset answered %h (%b)", label, data, response));
        idle(8);
        enable_commands();
        check_register({label, " CNT_INDEX"}, ADDRESS_CNT_INDEX, 0);
        read_counter(label, 152, data);
        if (data != model.value[152])
          fail($sformatf("%s: counter 152 reads %0d after an AXI reset cut a read of counter 151 (%0d)", label,
                         data, model.value[152]));
        read_counter(label, 151, data);
        if (data != model.value[151])
          fail($sformatf("%s: counter 151 reads %0d, expected %0d", label, data, model.value[151]));

        // Core reset during a counter read
        write_register(label, ADDRESS_CNT_INDEX, 151);
        previous = axi_requests;
        begin
          logic [31:0] expected = model.value[151];
          fork
            axi_read(ADDRESS_CNT_VALUE, data, response, completed);
            reset_after_request(1, offset, previous);
          join
          if (!completed)
            fail($sformatf("%s: counter read did not complete across a core reset", label));
          else if (!(response == SLVERR || (response == OKAY && data == expected)))
            fail($sformatf("%s: counter read across a core reset answered %h (%b)", label, data, response));
        end
        wait_core_ready();
        read_counter(label, 151, data);
        if (data != 0)
          fail($sformatf("%s: counter reads %0d after the core reset", label, data));

        // Core reset during an ERROR clear
        inject_command_and_update_errors();
        previous = axi_requests;
        fork
          axi_write(ADDRESS_ERROR, 32'h4, 4'hF, response, completed);
          reset_after_request(1, offset, previous);
        join
        if (!completed || !(response == OKAY || response == SLVERR))
          fail($sformatf("%s: ERROR clear across a core reset: %s, response %b", label,
                         completed ? "completed" : "hung", response));
        wait_core_ready();
        idle(4);
        check_errors({label, " after the core reset"});
        inject_command_and_update_errors();
        write_register(label, ADDRESS_ERROR, 32'h4);
        model.clear_errors(4'h4);
        idle(8);
        inject_command_and_update_errors();
        check_errors({label, ", clear acts once"});
        clear_errors(label);
      end
    endtask

    task automatic run_resets();
      traffic_counters = 12;
      traffic_tags     = 6;
      command_rate_pct = 50;
      update_rate_pct  = 40;
      header_rate_pct  = 60;
      start_block();
      reset_in_traffic("core reset in traffic", 0, 20, 3000);
      reset_in_traffic("AXI reset in traffic", 1, 6, 3000);
      first_access_after_core_reset();
      first_access_after_axi_reset();
      for (int i = 0; i < 6; i++)
        reset_in_traffic("minimum reset", i % 3, i % 3 == 1 ? AXI_RESET_CYCLES : CORE_RESET_CYCLES,
                         $urandom_range(1200, 400));
      resets_across_clocks();
      drain("resets");
      final_checks("resets");
    endtask

  endclass

  // RUN
  bench_sequences sequences;

  initial begin
    finished           = 0;
    watch_from         = -1;
    cycle_limit        = 4_000_000;
    last_activity      = 0;
    next_ticket        = 0;
    next_message_id    = 0;
    header_on_bus      = 0;
    command_on_bus     = 0;
    update_on_bus      = 0;
    header_gap_pct     = 0;
    command_gap_pct    = 0;
    update_gap_pct     = 0;
    result_ready_pct   = 100;
    send_ready_pct     = 100;
    axi_ready_pct      = 80;
    header_transfers   = 0;
    command_transfers  = 0;
    update_transfers   = 0;
    result_transfers   = 0;
    send_transfers     = 0;
    result_waiting     = 0;
    send_waiting       = 0;
    core_pin_low       = 1;
    core_fall_edge     = -1;
    core_rise_edge     = -1;
    core_up_reported   = 1;
    core_hold_reported = 0;
    command_block_from = -1;
    axi_pin_low        = 1;
    axi_fall_edge      = -1;
    axi_rise_edge      = -1;
    axi_hold_reported  = 0;
    for (int h = 0; h < 2048; h++) begin
      handle_taken[h]    = 0;
      handle_targeted[h] = 0;
    end
    rst_n         = 0;
    axi_rst_n     = 0;
    test_mode     = 0;
    scan_en       = 0;
    scan_in       = 0;
    hdr_valid     = 0;
    hdr_data      = 0;
    res_ready     = 0;
    cmd_valid     = 0;
    cmd_data      = 0;
    cnt_valid     = 0;
    cnt_data      = 0;
    tx_ready      = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr  = 0;
    s_axi_wvalid  = 0;
    s_axi_wdata   = 0;
    s_axi_wstrb   = 0;
    s_axi_bready  = 0;
    s_axi_arvalid = 0;
    s_axi_araddr  = 0;
    s_axi_rready  = 0;

    model = new();
    sequences = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    case (test_name)
      "workload":     sequences.run_workload();
      "random":       sequences.run_random();
      "review":       sequences.run_review();
      "second":       sequences.run_second();
      "registers":    sequences.run_registers();
      "resets":       sequences.run_resets();
      "murphi":       sequences.run_murphi();
      "full_list":    sequences.run_full_list();
      "counter_read": sequences.run_counter_read();
      "append_room":  sequences.run_append_room();
      "refill_hits":  sequences.run_refill_hits();
      "refill_empty_spill": sequences.run_refill_empty_spill();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
