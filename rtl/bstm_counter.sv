// Counter unit with the stream counters, their post lists and the release walk.
module bstm_counter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // COUNTER UPDATES
  input  logic         cnt_valid,
  input  logic [63:0]  cnt_data,
  output logic         cnt_ready,

  // APPENDS FROM INTAKE
  input  logic         command_accepted,
  input  logic         app_valid,
  input  logic         app_discard,
  input  logic [7:0]   app_counter,
  input  logic [7:0]   app_index,
  input  logic [31:0]  app_threshold,
  output logic         app_ready,

  // POOL ACCESS THROUGH INTAKE
  output logic         pool_open,
  output logic         pool_read,
  output logic [7:0]   pool_read_index,
  output logic         pool_link_write,
  output logic [7:0]   pool_link_index,
  output logic [63:0]  pool_link_data,
  input  logic [127:0] pool_hi_rdata,
  input  logic [63:0]  pool_lo_rdata,
  output logic         pool_free,
  output logic [7:0]   pool_free_index,

  // ACTIVATIONS TO THE ORDERING UNIT
  output logic         act_valid,
  output logic [150:0] act_data,
  input  logic         act_ready,

  // SENDS TO THE TX QUEUE
  output logic         send_valid,
  output logic [127:0] send_data,
  input  logic         send_ready,

  // REGISTER BLOCK
  output logic         core_ready,
  input  logic         cread_req,
  input  logic [7:0]   cread_index,
  output logic         cread_done,
  output logic [31:0]  cread_value,
  output logic         ev_release,
  output logic         ev_err_threshold,
  output logic         ev_err_update,
  output logic         ev_err_saturate
);

  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_APPEND = 2'd1;
  localparam logic [1:0] KIND_READ   = 2'd2;

  // LOCAL RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // MEMORY CLEAR
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      clearing      <= 1'b1;
      clear_address <= 8'd0;
      core_ready    <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        clearing   <= 1'b0;
        core_ready <= 1'b1;
      end
    end
  end

  // UPDATE BUFFER
  logic        update_valid;
  logic [63:0] update_data;
  logic        update_pop;
  logic [1:0]  update_count;
  logic        update_well_formed;

  bstm_port_buffer #(
    .WIDTH (64)
  ) u_update_buffer (
    .clk       (clk),
    .rst       (rst_q),
    .scan_en   (scan_en),
    .enable    (core_ready),
    .in_valid  (cnt_valid),
    .in_data   (cnt_data),
    .in_ready  (cnt_ready),
    .out_valid (update_valid),
    .out_data  (update_data),
    .out_pop   (update_pop),
    .count     (update_count)
  );

  assign update_well_formed = update_data[63:60] == 4'h1 && update_data[59:40] == 20'd0;

  // The transfer order already bounds what the buffer holds
  logic unused_update_count;
  assign unused_update_count = ^update_count;

  // TRANSFER ORDER
  // One bit per accepted update (0) or command (1), in port order, with the
  // update first when both arrive in one cycle. Operations leave in this order,
  // which keeps a command and an update on one counter in transfer order.
  logic       update_accepted;
  logic [7:0] order_command;
  logic [2:0] order_write;
  logic [2:0] order_read;
  logic [3:0] order_count;
  logic [2:0] command_slot;
  logic       order_valid;
  logic       order_is_command;
  logic       order_pop;

  assign update_accepted  = cnt_valid & cnt_ready;
  assign command_slot     = update_accepted ? order_write + 3'd1 : order_write;
  assign order_valid      = order_count != 4'd0;
  assign order_is_command = order_command[order_read];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (update_accepted && order_write == 3'(i))
        order_command[i] <= 1'b0;
      else if (command_accepted && command_slot == 3'(i))
        order_command[i] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      order_write <= 3'd0;
      order_read  <= 3'd0;
      order_count <= 4'd0;
    end else begin
      order_write <= order_write + {2'd0, update_accepted} + {2'd0, command_accepted};
      order_read  <= order_read + {2'd0, order_pop};
      order_count <= order_count + {3'd0, update_accepted} + {3'd0, command_accepted} - {3'd0, order_pop};
    end
  end

  // HEAD OPERATION
  // The replay register holds an operation taken back from the pipeline when an
  // older one started a walk. It is older than everything still in the order.
  logic        replay_valid;
  logic [1:0]  replay_kind;
  logic [7:0]  replay_counter;
  logic [31:0] replay_operand;
  logic [7:0]  replay_index;
  logic        head_valid;
  logic        head_discard;
  logic [1:0]  head_kind;
  logic [7:0]  head_counter;
  logic [31:0] head_operand;
  logic [7:0]  head_index;
  logic        head_take;

  always_comb begin
    head_valid   = 1'b0;
    head_discard = 1'b0;
    head_kind    = KIND_UPDATE;
    head_counter = update_data[39:32];
    head_operand = update_data[31:0];
    head_index   = app_index;
    if (replay_valid) begin
      head_valid   = 1'b1;
      head_kind    = replay_kind;
      head_counter = replay_counter;
      head_operand = replay_operand;
      head_index   = replay_index;
    end else if (order_valid && !order_is_command) begin
      head_valid   = update_valid;
      head_discard = !update_well_formed;
    end else if (order_valid && order_is_command) begin
      head_valid   = app_valid;
      head_discard = app_discard;
      head_kind    = KIND_APPEND;
      head_counter = app_counter;
      head_operand = app_threshold;
    end
  end

  assign order_pop  = head_take && !replay_valid;
  assign update_pop = order_pop && !order_is_command;
  assign app_ready  = order_pop && order_is_command;

  // PIPELINE REGISTERS
  logic        s1_valid;
  logic [1:0]  s1_kind;
  logic [7:0]  s1_counter;
  logic [31:0] s1_operand;
  logic [7:0]  s1_index;
  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [7:0]  s2_counter;
  logic [31:0] s2_operand;
  logic [7:0]  s2_index;
  logic        s3_valid;
  logic [1:0]  s3_kind;
  logic [7:0]  s3_counter;
  logic [31:0] s3_operand;
  logic [7:0]  s3_index;
  logic [31:0] s3_value;
  logic [31:0] s3_head_threshold;
  logic [7:0]  s3_head;
  logic [7:0]  s3_tail;
  logic        s3_nonempty;
  logic        s4_valid;
  logic [1:0]  s4_kind;
  logic [7:0]  s4_counter;
  logic [31:0] s4_operand;
  logic [7:0]  s4_index;
  logic [31:0] s4_value;
  logic [7:0]  s4_head;
  logic [7:0]  s4_tail;
  logic        s4_nonempty;
  logic        s4_release;
  logic        s5_list_write;
  logic        s5_link_write;
  logic        s5_threshold_write;
  logic [7:0]  s5_counter;
  logic [31:0] s5_list_word;
  logic [31:0] s5_threshold;
  logic [7:0]  s5_link_index;
  logic [63:0] s5_link_data;

  // WALK REGISTERS
  logic        walk_active;
  logic [7:0]  walk_counter;
  logic [31:0] walk_value;
  logic        walk_add_pending;
  logic [31:0] walk_increment;
  logic [32:0] walk_sum;
  logic [7:0]  walk_head;
  logic [7:0]  walk_tail;
  logic        walk_nonempty;
  logic [31:0] walk_head_threshold;
  logic        walk_threshold_known;
  logic        walk_read_sent;
  logic        walk_read_due;
  logic        walk_cancel_sent;
  logic        walk_cancel_due;
  logic        append_sent;
  logic        append_due;
  logic        append_write;
  logic        append_reject;
  logic [7:0]  append_index;
  logic [31:0] append_threshold;
  logic [63:0] append_link_data;
  logic        writeback_pending;

  // COUNTER READ REQUEST
  // A read returns the value at its issue and goes ahead of the transfer order
  // and the replay register. Waiting for the operations accepted before it
  // would tie the AXI slave to releases that wait for room in the active set.
  logic       read_pending;
  logic       read_in_flight;
  logic [7:0] read_counter;
  logic       read_on_walk;              // read_counter equals walk_counter
  logic       read_ready;

  assign read_ready = read_pending && !read_in_flight;

  // RELEASE BUFFERS
  logic [1:0] act_count;
  logic [1:0] send_count;
  logic       room_idle;                 // a read now can land in a free entry
  logic       room_after_landing;        // the same while a post lands this cycle

  assign room_idle          = act_count <= 2'd1 && send_count <= 2'd1;
  assign room_after_landing = act_count == 2'd0 && send_count == 2'd0;

  // ISSUE
  // An operation enters the pipeline at most every second cycle. The checks on
  // s1, s3 and s5 keep each memory to one access a cycle, since a read at issue
  // must not meet a write of stage 3 (value) or stage 5 (list, threshold, link).
  logic        start_walk;
  logic        pipeline_open;
  logic        walk_held_by_activation;
  logic        issue_open;
  logic        head_conflict;
  logic        issue_read;
  logic        issue_head;
  logic        issue_valid;
  logic [1:0]  issue_kind;
  logic [7:0]  issue_counter;

  assign start_walk    = s4_valid && s4_release;
  assign pipeline_open = core_ready && !writeback_pending && !start_walk && !s1_valid && !s3_valid && !s5_list_write;
  assign issue_open    = pipeline_open && !walk_active;
  assign head_conflict = (s2_valid && s2_kind == KIND_APPEND && s2_counter == head_counter) ||
                         (s4_valid && s4_kind == KIND_APPEND && s4_counter == head_counter);

  // A walk that waits for the activation buffer leaves the counter memories
  // idle, so a read of another counter runs through the pipeline beside it. A
  // read touches neither the pool nor the release buffers.
  assign walk_held_by_activation = walk_active && act_count == 2'd2 && !read_on_walk;
  assign issue_read    = pipeline_open && read_ready && (!walk_active || walk_held_by_activation);
  assign issue_head    = issue_open && !read_ready && head_valid && !head_discard && room_idle && !head_conflict;
  assign issue_valid   = issue_read | issue_head;
  assign issue_kind    = issue_read ? KIND_READ : head_kind;
  assign issue_counter = issue_read ? read_counter : head_counter;

  // WALK DECISIONS
  logic        walk_landing;
  logic        walk_released;
  logic        walk_landed_tail;
  logic        walk_release_possible;
  logic        walk_spec_read;
  logic        walk_idle_read;
  logic        walk_reading;
  logic        append_busy;
  logic        walk_exit;
  logic        walk_head_match;
  logic        walk_take_update;
  logic        walk_take_append;
  logic        walk_append_read;
  logic        walk_serve_read;
  logic [31:0] landed_threshold;
  logic [7:0]  landed_link;
  logic        landed_receive;

  assign landed_threshold = pool_lo_rdata[31:0];
  assign landed_link      = pool_lo_rdata[62:55];
  assign landed_receive   = pool_lo_rdata[63];

  // The next post is read as the current one lands, before its threshold is
  // known. If the current post stays, that read is dropped.
  assign walk_landing          = walk_read_due && !walk_cancel_due;
  assign walk_released         = walk_landing && landed_threshold <= walk_value;
  assign walk_landed_tail      = walk_head == walk_tail;
  assign walk_release_possible = walk_nonempty && (!walk_threshold_known || walk_head_threshold <= walk_value);
  assign walk_reading          = walk_read_sent | walk_read_due;
  assign append_busy           = append_sent | append_due | append_write;
  assign walk_spec_read        = walk_landing && !walk_landed_tail && room_after_landing;
  assign walk_idle_read        = walk_active && !walk_reading && !append_busy && walk_release_possible && room_idle;

  // Operations on the walking counter act on the walk registers, in order,
  // and keep the walk open. An operation on another counter waits for the walk
  // to end. An append is taken only when nothing more can be released, so its
  // threshold check sees the queue that is left, as after any operation.
  assign walk_head_match  = walk_active && head_valid && !head_discard && head_counter == walk_counter;
  assign walk_exit        = walk_active && !walk_reading && !append_busy && !walk_add_pending && !walk_release_possible && !walk_head_match;
  assign walk_take_update = walk_head_match && head_kind == KIND_UPDATE;
  assign walk_take_append = walk_head_match && head_kind == KIND_APPEND && !walk_reading && !append_busy && !walk_add_pending &&
                            !walk_release_possible;
  assign walk_append_read = walk_take_append && walk_nonempty;
  assign walk_serve_read  = walk_active && read_ready && read_on_walk;

  assign head_take = (head_valid && head_discard) || issue_head || walk_take_update || walk_take_append;

  // STAGE 1
  always_ff @(posedge clk) begin
    if (rst_q)
      s1_valid <= 1'b0;
    else
      s1_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    s1_kind    <= issue_kind;
    s1_counter <= issue_counter;
    s1_operand <= head_operand;
    s1_index   <= head_index;
  end

  // STAGE 2 MEMORY DATA AND POOL READ
  // A walk starting in stage 4 takes the stage 2 operation back into the replay
  // register. Its pool read is not sent, which leaves the pool to the walk. A
  // read in stage 2 goes on, since it needs neither.
  logic [31:0] value_rdata;
  logic [31:0] threshold_rdata;
  logic [31:0] list_rdata;
  logic        s2_forward;
  logic [31:0] s2_value;
  logic        s2_pool_read;
  logic [7:0]  s2_pool_index;

  always_ff @(posedge clk) begin
    if (rst_q)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_kind    <= s1_kind;
    s2_counter <= s1_counter;
    s2_operand <= s1_operand;
    s2_index   <= s1_index;
  end

  // Value of an update two operations ahead, written only one cycle ago
  assign s2_forward    = s4_valid && s4_kind == KIND_UPDATE && s4_counter == s2_counter;
  assign s2_value      = s2_forward ? s4_value : value_rdata;
  assign s2_pool_read  = s2_valid && !start_walk && s2_kind != KIND_READ;

  // Head post, tail to link from, or the new post
  always_comb begin
    s2_pool_index = s2_index;
    if (s2_kind == KIND_UPDATE)
      s2_pool_index = list_rdata[7:0];
    else if (list_rdata[16])
      s2_pool_index = list_rdata[15:8];
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      replay_valid <= 1'b0;
    end else if (start_walk && s2_valid && s2_kind != KIND_READ) begin
      replay_valid <= 1'b1;
    end else if (head_take) begin
      replay_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_walk) begin
      replay_kind    <= s2_kind;
      replay_counter <= s2_counter;
      replay_operand <= s2_operand;
      replay_index   <= s2_index;
    end
  end

  // STAGE 3 ADD AND COMPARE
  logic [32:0] s3_sum;
  logic [31:0] s3_new_value;
  logic [31:0] s3_save_sum;
  logic [31:0] s3_save_carry;
  logic [31:0] unused_cross_sum;
  logic        s3_cross_carry;
  logic        s3_cross;
  logic        s3_release_now;
  logic        s3_release;
  logic        s3_value_write;

  always_ff @(posedge clk) begin
    if (rst_q)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid && (!start_walk || s2_kind == KIND_READ);
  end

  always_ff @(posedge clk) begin
    s3_kind           <= s2_kind;
    s3_counter        <= s2_counter;
    s3_operand        <= s2_operand;
    s3_index          <= s2_index;
    s3_value          <= s2_value;
    s3_head_threshold <= threshold_rdata;
    s3_head           <= list_rdata[7:0];
    s3_tail           <= list_rdata[15:8];
    s3_nonempty       <= list_rdata[16];
  end

  bstm_add_select #(
    .WIDTH (32)
  ) u_value_add (
    .a         (s3_value),
    .b         (s3_operand),
    .carry_in  (1'b0),
    .sum       (s3_sum[31:0]),
    .carry_out (s3_sum[32])
  );

  // The crossing test value + increment >= threshold runs beside the add, as
  // value + increment + ~threshold + 1 >= 2^32 with the three operands first
  // reduced to a sum and a carry word. Only the carry out is needed. A
  // saturated sum is above every threshold, so the raw sum is the one compared.
  assign s3_save_sum   = s3_value ^ s3_operand ^ ~s3_head_threshold;
  assign s3_save_carry = (s3_value & s3_operand) | ((s3_value | s3_operand) & ~s3_head_threshold);

  bstm_add_select #(
    .WIDTH (32)
  ) u_cross_add (
    .a         (s3_save_sum),
    .b         ({s3_save_carry[30:0], 1'b1}),
    .carry_in  (1'b0),
    .sum       (unused_cross_sum),
    .carry_out (s3_cross_carry)
  );

  assign s3_new_value   = s3_sum[32] ? 32'hFFFF_FFFF : s3_sum[31:0];
  assign s3_cross       = s3_nonempty && (s3_save_carry[31] || s3_cross_carry);
  assign s3_release_now = !s3_nonempty && s3_operand <= s3_value;
  assign s3_value_write = s3_valid && s3_kind == KIND_UPDATE;
  assign s3_release     = (s3_kind == KIND_UPDATE) ? s3_cross : (s3_kind == KIND_APPEND && s3_release_now);

  // STAGE 4 POOL DATA
  logic s4_append;
  logic s4_reject;
  logic s4_spec_read;

  always_ff @(posedge clk) begin
    if (rst_q)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge clk) begin
    s4_kind     <= s3_kind;
    s4_counter  <= s3_counter;
    s4_operand  <= s3_operand;
    s4_index    <= s3_index;
    s4_value    <= (s3_kind == KIND_UPDATE) ? s3_new_value : s3_value;
    s4_head     <= s3_head;
    s4_tail     <= s3_tail;
    s4_nonempty <= s3_nonempty;
    s4_release  <= s3_release;
  end

  assign s4_append    = s4_valid && s4_kind == KIND_APPEND && !s4_release;
  assign s4_reject    = s4_append && s4_nonempty && s4_operand < landed_threshold;
  assign s4_spec_read = start_walk && s4_kind == KIND_UPDATE && s4_head != s4_tail && room_after_landing;

  // STAGE 5 LIST AND LINK WRITES
  always_ff @(posedge clk) begin
    if (rst_q) begin
      s5_list_write      <= 1'b0;
      s5_link_write      <= 1'b0;
      s5_threshold_write <= 1'b0;
    end else begin
      s5_list_write      <= s4_append && !s4_reject;
      s5_link_write      <= s4_append && s4_nonempty && !s4_reject;
      s5_threshold_write <= s4_append && !s4_nonempty;
    end
  end

  always_ff @(posedge clk) begin
    s5_counter    <= s4_counter;
    s5_list_word  <= {15'd0, 1'b1, s4_index, s4_nonempty ? s4_head : s4_index};
    s5_threshold  <= s4_operand;
    s5_link_index <= s4_tail;
    s5_link_data  <= {pool_lo_rdata[63], s4_index, pool_lo_rdata[54:0]};
  end

  // WALK
  // An update taken by the walk is added one cycle later from a register,
  // which keeps the operand selection out of the adder's cycle.
  always_ff @(posedge clk) begin
    if (rst_q)
      walk_add_pending <= 1'b0;
    else
      walk_add_pending <= walk_take_update;
  end

  always_ff @(posedge clk) begin
    if (walk_take_update)
      walk_increment <= head_operand;
  end

  bstm_add_select #(
    .WIDTH (32)
  ) u_walk_add (
    .a         (walk_value),
    .b         (walk_increment),
    .carry_in  (1'b0),
    .sum       (walk_sum[31:0]),
    .carry_out (walk_sum[32])
  );

  always_ff @(posedge clk) begin
    if (rst_q) begin
      walk_active       <= 1'b0;
      writeback_pending <= 1'b0;
      walk_read_sent    <= 1'b0;
      walk_read_due     <= 1'b0;
      walk_cancel_sent  <= 1'b0;
      walk_cancel_due   <= 1'b0;
      append_sent       <= 1'b0;
      append_due        <= 1'b0;
      append_write      <= 1'b0;
    end else begin
      walk_active       <= start_walk | (walk_active & ~walk_exit);
      writeback_pending <= walk_exit;
      walk_read_sent    <= s4_spec_read | walk_spec_read | walk_idle_read;
      walk_read_due     <= walk_read_sent;
      walk_cancel_sent  <= walk_spec_read && !walk_released;
      walk_cancel_due   <= walk_cancel_sent;
      append_sent       <= walk_append_read;
      append_due        <= append_sent;
      append_write      <= append_due;
    end
  end

  always_ff @(posedge clk) begin
    if (start_walk) begin
      walk_counter <= s4_counter;
      walk_value   <= s4_value;
    end else if (walk_add_pending) begin
      walk_value <= walk_sum[32] ? 32'hFFFF_FFFF : walk_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start_walk) begin
      walk_head            <= landed_link;
      walk_tail            <= s4_tail;
      walk_nonempty        <= s4_kind == KIND_UPDATE && s4_head != s4_tail;
      walk_threshold_known <= 1'b0;
    end else if (walk_released) begin
      walk_head            <= landed_link;
      walk_nonempty        <= !walk_landed_tail;
      walk_threshold_known <= 1'b0;
    end else if (walk_landing) begin
      walk_head_threshold  <= landed_threshold;
      walk_threshold_known <= 1'b1;
    end else if (walk_take_append && !walk_nonempty) begin
      walk_head            <= head_index;
      walk_tail            <= head_index;
      walk_nonempty        <= 1'b1;
      walk_head_threshold  <= head_operand;
      walk_threshold_known <= 1'b1;
    end else if (append_write && !append_reject) begin
      walk_tail            <= append_index;
    end
  end

  // An append to a non-empty list during a walk reads the tail's low word,
  // checks the threshold and writes the tail back with its new link. No walk
  // read runs meanwhile, so the walk never sees a tail without its link.
  always_ff @(posedge clk) begin
    if (walk_take_append) begin
      append_index     <= head_index;
      append_threshold <= head_operand;
    end
    if (append_due) begin
      append_reject    <= append_threshold < landed_threshold;
      append_link_data <= {pool_lo_rdata[63], append_index, pool_lo_rdata[54:0]};
    end
  end

  // COUNTER MEMORIES
  logic        value_request;
  logic        value_write;
  logic [7:0]  value_address;
  logic [31:0] value_wdata;
  logic        threshold_request;
  logic        threshold_write;
  logic [7:0]  threshold_address;
  logic [31:0] threshold_wdata;
  logic        list_request;
  logic        list_write;
  logic [7:0]  list_address;
  logic [31:0] list_wdata;

  always_comb begin
    value_write       = clearing | writeback_pending | s3_value_write;
    value_request     = value_write | issue_valid;
    value_address     = issue_counter;
    value_wdata       = s3_new_value;
    threshold_write   = clearing | writeback_pending | s5_threshold_write;
    threshold_request = threshold_write | issue_valid;
    threshold_address = issue_counter;
    threshold_wdata   = s5_threshold;
    list_write        = clearing | writeback_pending | s5_list_write;
    list_request      = list_write | issue_valid;
    list_address      = issue_counter;
    list_wdata        = s5_list_word;
    if (s3_value_write) begin
      value_address = s3_counter;
    end
    if (s5_threshold_write) begin
      threshold_address = s5_counter;
    end
    if (s5_list_write) begin
      list_address = s5_counter;
    end
    if (writeback_pending) begin
      value_address     = walk_counter;
      value_wdata       = walk_value;
      threshold_address = walk_counter;
      threshold_wdata   = walk_head_threshold;
      list_address      = walk_counter;
      list_wdata        = {15'd0, walk_nonempty, walk_tail, walk_head};
    end
    if (clearing) begin
      value_address     = clear_address;
      value_wdata       = 32'd0;
      threshold_address = clear_address;
      threshold_wdata   = 32'd0;
      list_address      = clear_address;
      list_wdata        = 32'd0;
    end
  end

  bstm_sram_256x32 u_cnt_value (
    .clk         (clk),
    .rst         (rst_q),
    .test_enable (scan_en),
    .req_valid   (value_request),
    .req_write   (value_write),
    .req_addr    (value_address),
    .req_wdata   (value_wdata),
    .rdata       (value_rdata)
  );

  bstm_sram_256x32 u_cnt_thresh (
    .clk         (clk),
    .rst         (rst_q),
    .test_enable (scan_en),
    .req_valid   (threshold_request),
    .req_write   (threshold_write),
    .req_addr    (threshold_address),
    .req_wdata   (threshold_wdata),
    .rdata       (threshold_rdata)
  );

  bstm_sram_256x32 u_cnt_list (
    .clk         (clk),
    .rst         (rst_q),
    .test_enable (scan_en),
    .req_valid   (list_request),
    .req_write   (list_write),
    .req_addr    (list_address),
    .req_wdata   (list_wdata),
    .rdata       (list_rdata)
  );

  // Only head, tail and the non-empty bit of the list word are used
  logic unused_list_bits;
  assign unused_list_bits = ^list_rdata[31:17];

  // POOL REQUESTS
  // pool_open promises intake a free pool port one cycle ahead. It covers every
  // use the counter unit can make of the pool in the next cycle.
  assign pool_read       = s2_pool_read | s4_spec_read | walk_spec_read | walk_idle_read | walk_append_read;
  assign pool_link_write = s5_link_write | (append_write & ~append_reject);
  assign pool_link_index = s5_link_write ? s5_link_index : walk_tail;
  assign pool_link_data  = s5_link_write ? s5_link_data : append_link_data;

  always_comb begin
    pool_read_index = walk_tail;
    if (s2_pool_read)
      pool_read_index = s2_pool_index;
    else if (s4_spec_read || walk_spec_read)
      pool_read_index = landed_link;
    else if (walk_idle_read)
      pool_read_index = walk_head;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      pool_open <= 1'b0;
    else
      pool_open <= !((s1_valid && s1_kind != KIND_READ) || (s3_valid && s3_release) || s4_append || walk_active || start_walk);
  end

  // POOL FREES
  always_ff @(posedge clk) begin
    if (rst_q)
      pool_free <= 1'b0;
    else
      pool_free <= start_walk | walk_released | s4_reject | (append_write & append_reject);
  end

  always_ff @(posedge clk) begin
    if (start_walk)
      pool_free_index <= (s4_kind == KIND_UPDATE) ? s4_head : s4_index;
    else if (walk_released)
      pool_free_index <= walk_head;
    else if (s4_reject)
      pool_free_index <= s4_index;
    else
      pool_free_index <= append_index;
  end

  // RELEASE BUFFERS
  // Every landing fills the data of a free entry. Only a released post sets
  // its valid bit, so the compare result drives no wide enable.
  logic        landing_load;
  logic        landing_push;
  logic [7:0]  landing_counter;
  logic [94:0] send_entry;
  logic [94:0] send_payload;

  assign landing_load    = start_walk | walk_landing;
  assign landing_push    = start_walk | walk_released;
  assign landing_counter = start_walk ? s4_counter : walk_counter;
  assign send_entry      = {landing_counter, pool_lo_rdata[54:44], pool_lo_rdata[43:32], pool_hi_rdata[63:0]};

  bstm_release_buffer #(
    .WIDTH (151)
  ) u_act_buffer (
    .clk       (clk),
    .rst       (rst_q),
    .scan_en   (scan_en),
    .load      (landing_load),
    .push      (landing_push & landed_receive),
    .in_data   ({pool_lo_rdata[54:44], pool_lo_rdata[43:32], pool_hi_rdata}),
    .out_valid (act_valid),
    .out_data  (act_data),
    .out_ready (act_ready),
    .count     (act_count)
  );

  bstm_release_buffer #(
    .WIDTH (95)
  ) u_send_buffer (
    .clk       (clk),
    .rst       (rst_q),
    .scan_en   (scan_en),
    .load      (landing_load),
    .push      (landing_push & ~landed_receive),
    .in_data   (send_entry),
    .out_valid (send_valid),
    .out_data  (send_payload),
    .out_ready (send_ready),
    .count     (send_count)
  );

  assign send_data = {33'd0, send_payload};

  // COUNTER READ
  logic read_done;

  assign read_done = (s3_valid && s3_kind == KIND_READ) || walk_serve_read;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_pending   <= 1'b0;
      read_in_flight <= 1'b0;
    end else begin
      read_pending   <= cread_req | (read_pending & ~read_done);
      read_in_flight <= issue_read | (read_in_flight & ~read_done);
    end
  end

  always_ff @(posedge clk) begin
    if (cread_req)
      read_counter <= cread_index;
  end

  // Compared a cycle ahead to keep the counter compare out of the issue path
  always_ff @(posedge clk) begin
    read_on_walk <= (cread_req ? cread_index : read_counter) == (start_walk ? s4_counter : walk_counter);
  end

  always_ff @(posedge clk) begin
    if (read_done)
      cread_value <= walk_serve_read ? walk_value : s3_value;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst_q) begin
      cread_done       <= 1'b0;
      ev_release       <= 1'b0;
      ev_err_threshold <= 1'b0;
      ev_err_update    <= 1'b0;
      ev_err_saturate  <= 1'b0;
    end else begin
      cread_done       <= read_done;
      ev_release       <= landing_push;
      ev_err_threshold <= s4_reject | (append_write & append_reject);
      ev_err_update    <= update_pop && !update_well_formed;
      ev_err_saturate  <= (s3_value_write && s3_sum[32]) || (walk_add_pending && walk_sum[32]);
    end
  end

endmodule
