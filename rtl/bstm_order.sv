// Ordering unit: the one sequence point for arriving headers and newly active receives.
module bstm_order #(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,

  // Headers
  input  logic         hdr_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] hdr_data,           // opcode bits [127:120] unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         hdr_ready,

  // Results
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  // Activations from the counter unit
  input  logic         act_valid,
  input  logic [150:0] act_data,           // {handle, initiator, ignore, match}
  output logic         act_ready,

  // Events and status for the register block
  output logic         ev_hit,
  output logic         ev_unexpected,
  output logic         ev_late,
  output logic [9:0]   unexp_live,
  output logic [8:0]   spill_count
);

  localparam int HEADER_DEPTH = 8;
  localparam int RESULT_DEPTH = 16;

  localparam logic [1:0] KIND_HIT        = 2'd1;
  localparam logic [1:0] KIND_UNEXPECTED = 2'd2;
  localparam logic [1:0] KIND_LATE       = 2'd3;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // HEADER PORT
  logic         hdr_ready_q;
  logic         port_valid;
  logic [119:0] port_header;

  assign hdr_ready = hdr_ready_q;

  always_ff @(posedge clk) begin
    if (rst_q)
      port_valid <= 1'b0;
    else
      port_valid <= hdr_valid & hdr_ready_q;
  end

  always_ff @(posedge clk) begin
    port_header <= hdr_data[119:0];
  end

  // HEADER FIFO
  // Headers leave at the commit pointer when resolved. The issue pointer runs ahead
  // in the fast path and returns to the commit pointer after a miss.
  logic [3:0]   write_pointer;
  logic [3:0]   issue_pointer;
  logic [3:0]   commit_pointer;
  logic [119:0] header_entry [HEADER_DEPTH];

  for (genvar i = 0; i < HEADER_DEPTH; i++) begin : g_header
    logic         entry_clk;
    logic [119:0] stored;

    bstm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (port_valid & (write_pointer[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= port_header;
    end

    assign header_entry[i] = stored;
  end

  logic [75:0]  issue_header;
  logic [119:0] commit_header;

  assign issue_header  = header_entry[issue_pointer[2:0]][75:0];
  assign commit_header = header_entry[commit_pointer[2:0]];

  // WINDOW
  typedef enum logic [2:0] {
    HEADER_FAST,
    HEADER_DRAIN,
    HEADER_REPLAY,
    HEADER_SPILL,
    HEADER_APPEND
  } header_state_t;

  header_state_t header_state;

  logic         issue_valid;
  logic         squash;
  logic         cmp_valid;
  logic         cmp_hit;
  logic         window_res_valid;
  logic         window_res_hit;
  logic [10:0]  window_res_handle;
  logic         wr_valid;
  logic [150:0] wr_entry;
  logic [5:0]   occupancy;

  logic [3:0]         ahead_valid;
  logic [3:0][63:0]   ahead_need_one;
  logic [3:0][63:0]   ahead_need_zero;
  logic [3:0][11:0]   ahead_initiator;
  logic [3:0]         ahead_any_initiator;
  logic [3:0][10:0]   ahead_handle;
  logic [3:0]         ahead_head;
  logic [3:0][3:0]    ahead_older;
  logic [3:0]         ahead_take;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         window_full;               // implied by window_room below
  /* verilator lint_on UNUSEDSIGNAL */

  bstm_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .issue_valid         (issue_valid),
    .issue_match         (issue_header[63:0]),
    .issue_initiator     (issue_header[75:64]),
    .cmp_squash          (squash),
    .cmp_valid           (cmp_valid),
    .cmp_hit             (cmp_hit),
    .res_valid           (window_res_valid),
    .res_hit             (window_res_hit),
    .res_handle          (window_res_handle),
    .wr_valid            (wr_valid),
    .wr_entry            (wr_entry),
    .ahead_valid         (ahead_valid),
    .ahead_need_one      (ahead_need_one),
    .ahead_need_zero     (ahead_need_zero),
    .ahead_initiator     (ahead_initiator),
    .ahead_any_initiator (ahead_any_initiator),
    .ahead_handle        (ahead_handle),
    .ahead_head          (ahead_head),
    .ahead_older         (ahead_older),
    .ahead_take          (ahead_take),
    .occupancy           (occupancy),
    .full                (window_full)
  );

  // A compare that misses cancels the compare of the header issued behind it, so
  // that header takes nothing and is issued again later.
  always_ff @(posedge clk) begin
    if (rst_q)
      squash <= 1'b0;
    else
      squash <= cmp_valid & ~squash & ~cmp_hit;
  end

  // SPILL, APPEND FIFO AND UNEXPECTED LIST
  logic         refill_request;
  logic         refill_available;
  logic [1:0]   refill_in_flight;
  logic         refill_ready;
  logic         refill_valid;
  logic [150:0] refill_entry;
  logic         move_valid;
  logic         move_room;
  logic         spill_search_start;
  logic         spill_search_done;
  logic         spill_search_hit;
  logic [10:0]  spill_search_handle;

  logic         push_valid;
  logic         append_room;
  logic         append_empty;
  logic         append_head_live;
  logic [150:0] append_head_entry;
  logic         append_pop;
  logic         append_capture;
  logic         append_hit;
  logic [10:0]  append_handle;
  logic         append_remove;

  logic         store_valid;
  logic         list_search_start;
  logic         list_search_done;
  logic         list_search_hit;
  logic [43:0]  list_search_message;
  logic         compact_start;
  logic         compact_wanted;
  logic         compact_busy;
  logic [9:0]   unexp_free;

  logic [119:0] slow_header;
  logic         act_valid_q;
  logic [150:0] act_entry;

  bstm_spill u_spill (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .refill_request      (refill_request),
    .refill_available    (refill_available),
    .refill_in_flight    (refill_in_flight),
    .refill_ready        (refill_ready),
    .refill_valid        (refill_valid),
    .refill_entry        (refill_entry),
    .ahead_valid         (ahead_valid),
    .ahead_need_one      (ahead_need_one),
    .ahead_need_zero     (ahead_need_zero),
    .ahead_initiator     (ahead_initiator),
    .ahead_any_initiator (ahead_any_initiator),
    .ahead_handle        (ahead_handle),
    .ahead_head          (ahead_head),
    .ahead_older         (ahead_older),
    .ahead_take          (ahead_take),
    .move_valid          (move_valid),
    .move_entry          (append_head_entry),
    .move_room           (move_room),
    .search_start        (spill_search_start),
    .search_match        (slow_header[63:0]),
    .search_initiator    (slow_header[75:64]),
    .search_done         (spill_search_done),
    .search_hit          (spill_search_hit),
    .search_handle       (spill_search_handle),
    .count               (spill_count)
  );

  bstm_append_fifo u_append (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push_valid       (push_valid),
    .push_entry       (act_entry),
    .room             (append_room),
    .empty            (append_empty),
    .head_live        (append_head_live),
    .head_entry       (append_head_entry),
    .pop              (append_pop),
    .search_capture   (append_capture),
    .search_match     (slow_header[63:0]),
    .search_initiator (slow_header[75:64]),
    .search_hit       (append_hit),
    .search_handle    (append_handle),
    .remove           (append_remove)
  );

  bstm_unexp #(
    .COMPACT_FREE (HEADER_DEPTH + 2)
  ) u_unexp (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .append_valid     (store_valid),
    .append_header    (slow_header),
    .search_start     (list_search_start),
    .search_match     (act_entry[63:0]),
    .search_ignore    (act_entry[127:64]),
    .search_initiator (act_entry[139:128]),
    .search_done      (list_search_done),
    .search_hit       (list_search_hit),
    .search_message   (list_search_message),
    .compact_start    (compact_start),
    .compact_wanted   (compact_wanted),
    .compact_busy     (compact_busy),
    .free_count       (unexp_free),
    .live_count       (unexp_live)
  );

  // FREEZE
  // From a miss until its header is resolved, no receive moves between the
  // window, the spill and the append FIFO, and no activation starts.
  logic       freeze;
  logic       window_room;
  logic       write_loaded;

  assign freeze      = (header_state != HEADER_FAST) | squash;
  assign window_room = occupancy < 6'(WINDOW_DEPTH);

  always_ff @(posedge clk) begin
    if (rst_q)
      write_loaded <= 1'b0;
    else
      write_loaded <= wr_valid;
  end

  // REFILLS AND MOVES
  // Refill reads fill the spill's read-ahead buffer, which the window compares,
  // and the buffer head goes to the write register whenever the window has a
  // free slot.
  assign refill_request = ~freeze & refill_available;
  assign refill_ready   = ~freeze & window_room;
  assign move_valid     = ~freeze & ~refill_request & append_head_live & move_room;
  assign append_pop     = move_valid;

  // ACTIVATIONS
  typedef enum logic {
    ACT_IDLE,
    ACT_SEARCH
  } act_state_t;

  act_state_t act_state;

  logic       act_accept;
  logic       act_blocked;
  logic       act_may_start;
  logic       act_parked;
  logic       direct_ok;
  logic       place_room;
  logic       search_missed;
  logic       place_now;
  logic       place_after;
  logic       place;
  logic       place_direct;
  logic       late_match;
  logic       act_done;
  logic       act_ready_q;
  logic       act_valid_next;
  logic [4:0] result_free;
  logic [3:0] headers_past;
  logic       search_credit;

  assign act_ready  = act_ready_q;
  assign act_accept = act_valid & act_ready_q;

  always_ff @(posedge clk) begin
    if (act_accept)
      act_entry <= act_data;
  end

  // A header whose miss is known goes ahead of an activation in the same cycle.
  // Compaction, once wanted, also goes ahead.
  assign act_blocked   = (header_state != HEADER_FAST) | squash | compact_busy | compact_start;
  assign act_may_start = act_valid_q & (act_state == ACT_IDLE) & ~act_blocked;
  assign direct_ok     = (spill_count == 9'd0) & append_empty & window_room;
  assign place_room    = direct_ok | append_room;

  // The list search needs no room, since a late match takes no place in the
  // active set. A miss without room parks the activation outside the search, so
  // that a header that misses meanwhile can take the slow path. A parked
  // activation is placed once there is room, and searches again once a header
  // has been stored.
  assign place_now         = act_may_start & ((unexp_live == 10'd0) | act_parked) & place_room;
  assign list_search_start = act_may_start & (unexp_live != 10'd0) & ~act_parked & search_credit;
  assign late_match        = (act_state == ACT_SEARCH) & list_search_done & list_search_hit;
  assign search_missed     = (act_state == ACT_SEARCH) & list_search_done & ~list_search_hit;
  assign place_after       = search_missed & place_room;
  assign place             = place_now | place_after;
  assign place_direct      = place & direct_ok;
  assign push_valid        = place & ~direct_ok;
  assign act_done          = place | late_match;
  assign act_valid_next    = act_accept | (act_valid_q & ~act_done);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      act_state   <= ACT_IDLE;
      act_valid_q <= 1'b0;
      act_ready_q <= 1'b0;
    end else begin
      if (list_search_start)
        act_state <= ACT_SEARCH;
      else if (list_search_done)
        act_state <= ACT_IDLE;
      act_valid_q <= act_valid_next;
      act_ready_q <= core_ready & ~act_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q | act_done | store_valid)
      act_parked <= 1'b0;
    else if (search_missed)
      act_parked <= 1'b1;
  end

  // WRITE REGISTER
  // A refill and a direct activation never meet, because an activation goes to the
  // write register only with the spill empty.
  assign wr_valid = refill_valid | place_direct;
  assign wr_entry = refill_valid ? refill_entry : act_entry;

  // COMPACTION
  assign compact_start = compact_wanted & (header_state == HEADER_FAST) & ~squash & (act_state == ACT_IDLE);

  // SLOW PATH
  logic drain_done;
  logic window_miss;
  logic replay_issue;
  logic fast_issue;

  assign window_miss  = window_res_valid & ~window_res_hit;
  assign drain_done   = (refill_in_flight == 2'd0) & ~write_loaded & (act_state == ACT_IDLE) & ~compact_busy;
  assign fast_issue   = (header_state == HEADER_FAST) & ~squash & (issue_pointer != write_pointer);
  assign replay_issue = (header_state == HEADER_DRAIN) & drain_done;
  assign issue_valid  = fast_issue | replay_issue;

  assign spill_search_start = (header_state == HEADER_REPLAY) & window_miss & (spill_count != 9'd0);
  assign append_capture     = header_state == HEADER_REPLAY;
  assign append_remove      = (header_state == HEADER_APPEND) & append_hit;
  assign store_valid        = (header_state == HEADER_APPEND) & ~append_hit;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      header_state <= HEADER_FAST;
    end else begin
      case (header_state)
        HEADER_FAST:
          if (window_miss)
            header_state <= HEADER_DRAIN;
        HEADER_DRAIN:
          if (drain_done)
            header_state <= HEADER_REPLAY;
        HEADER_REPLAY:
          if (window_res_valid & window_res_hit)
            header_state <= HEADER_FAST;
          else if (spill_search_start)
            header_state <= HEADER_SPILL;
          else if (window_miss)
            header_state <= HEADER_APPEND;
        HEADER_SPILL:
          if (spill_search_done & spill_search_hit)
            header_state <= HEADER_FAST;
          else if (spill_search_done)
            header_state <= HEADER_APPEND;
        default:
          header_state <= HEADER_FAST;
      endcase
    end
  end

  logic slow_clk;

  bstm_clock_gate u_slow_gate (
    .clk         (clk),
    .enable      ((header_state == HEADER_FAST) & window_miss),
    .test_enable (scan_en),
    .gated_clk   (slow_clk)
  );

  always_ff @(posedge slow_clk) begin
    slow_header <= commit_header;
  end

  // HEADER RESULT
  logic        header_done;
  logic [1:0]  header_kind;
  logic [10:0] header_handle;

  always_comb begin
    header_done   = 1'b0;
    header_kind   = KIND_HIT;
    header_handle = window_res_handle;
    case (header_state)
      HEADER_FAST,
      HEADER_REPLAY:
        header_done = window_res_valid & window_res_hit;
      HEADER_SPILL: begin
        header_done   = spill_search_done & spill_search_hit;
        header_handle = spill_search_handle;
      end
      HEADER_APPEND: begin
        header_done = 1'b1;
        if (append_hit) begin
          header_handle = append_handle;
        end else begin
          header_kind   = KIND_UNEXPECTED;
          header_handle = 11'd0;
        end
      end
      default: ;
    endcase
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_pointer  <= 4'd0;
      issue_pointer  <= 4'd0;
      commit_pointer <= 4'd0;
    end else begin
      if (port_valid)
        write_pointer <= write_pointer + 4'd1;
      if ((header_state == HEADER_FAST) & squash)
        issue_pointer <= commit_pointer;
      else if (issue_valid)
        issue_pointer <= issue_pointer + 4'd1;
      if (header_done)
        commit_pointer <= commit_pointer + 4'd1;
    end
  end

  // RESULTS
  // A header's outcome and a late match can be decided in the same cycle. The
  // header's goes first.
  logic [63:0] header_result;
  logic [63:0] late_result;

  assign header_result = {7'd0, commit_header[119:76], header_handle, header_kind};
  assign late_result   = {7'd0, list_search_message, act_entry[150:140], KIND_LATE};

  bstm_result_fifo #(
    .DEPTH (RESULT_DEPTH)
  ) u_results (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .first_valid  (header_done),
    .first_data   (header_result),
    .second_valid (late_match),
    .second_data  (late_result),
    .res_ready    (res_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .free_count   (result_free)
  );

  // CREDITS
  // Headers past the port: the port register and the header FIFO up to the commit
  // pointer. A header transferred in this cycle is not among them yet, and one
  // more can follow before a lowered hdr_ready takes effect, so each resource must
  // hold the headers past the port plus one, and plus two while hdr_ready is
  // high. The exact count lets the last free list position reopen intake. While
  // an activation is held, one more result entry is kept for its late match, so
  // a list search needs room only for the headers already let in and its own
  // result.
  logic [4:0] headers_need;

  assign headers_past  = {3'd0, port_valid} + (write_pointer - commit_pointer);
  assign headers_need  = {1'b0, headers_past} + 5'd1 + {4'd0, hdr_ready_q};
  assign search_credit = result_free >= headers_need;

  always_ff @(posedge clk) begin
    if (rst_q)
      hdr_ready_q <= 1'b0;
    else
      hdr_ready_q <= core_ready &
                     (headers_need <= 5'(HEADER_DEPTH)) &
                     (result_free >= headers_need + {4'd0, act_valid_q}) &
                     (unexp_free >= {5'd0, headers_need});
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst_q) begin
      ev_hit        <= 1'b0;
      ev_unexpected <= 1'b0;
      ev_late       <= 1'b0;
    end else begin
      ev_hit        <= header_done & (header_kind == KIND_HIT);
      ev_unexpected <= header_done & (header_kind == KIND_UNEXPECTED);
      ev_late       <= late_match;
    end
  end

endmodule
