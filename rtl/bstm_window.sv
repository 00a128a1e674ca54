// Window of the oldest active receives, each compared with every issued header.
module bstm_window #(
  parameter int WINDOW_DEPTH = 32,
  parameter int NUM_COPIES   = 4,              // broadcast registers, one per slot group
  parameter int AHEAD_DEPTH  = 4               // entries of the spill's read-ahead buffer
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Issue and compare
  input  logic         issue_valid,
  input  logic [63:0]  issue_match,
  input  logic [11:0]  issue_initiator,
  input  logic         cmp_squash,
  output logic         cmp_valid,
  output logic         cmp_hit,

  // Result, one cycle after the compare
  output logic         res_valid,
  output logic         res_hit,
  output logic [10:0]  res_handle,

  // Write register
  input  logic         wr_valid,
  input  logic [150:0] wr_entry,             // {handle, initiator, ignore, match}

  // Spill read-ahead buffer. A write register loaded while the buffer holds
  // entries is loaded from its head.
  input  logic [AHEAD_DEPTH-1:0]                   ahead_valid,
  input  logic [AHEAD_DEPTH-1:0][63:0]             ahead_need_one,
  input  logic [AHEAD_DEPTH-1:0][63:0]             ahead_need_zero,
  input  logic [AHEAD_DEPTH-1:0][11:0]             ahead_initiator,
  input  logic [AHEAD_DEPTH-1:0]                   ahead_any_initiator,
  input  logic [AHEAD_DEPTH-1:0][10:0]             ahead_handle,
  input  logic [AHEAD_DEPTH-1:0]                   ahead_head,
  input  logic [AHEAD_DEPTH-1:0][AHEAD_DEPTH-1:0]  ahead_older,
  output logic [AHEAD_DEPTH-1:0]                   ahead_take,

  output logic [5:0]   occupancy,
  output logic         full
);

  localparam int PAIRS = WINDOW_DEPTH * (WINDOW_DEPTH - 1) / 2;

  // Bit of the age matrix for slots lower < higher
  function automatic int pair_index(input int lower, input int higher);
    return lower * (2 * WINDOW_DEPTH - lower - 1) / 2 + (higher - lower - 1);
  endfunction

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // BROADCAST REGISTERS
  // The last copy serves the write register and the read-ahead buffer
  logic [63:0] copy_match     [NUM_COPIES+1];
  logic [11:0] copy_initiator [NUM_COPIES+1];

  always_ff @(posedge clk) begin
    if (rst_q)
      cmp_valid <= 1'b0;
    else
      cmp_valid <= issue_valid;
  end

  for (genvar g = 0; g <= NUM_COPIES; g++) begin : g_copy
    logic copy_clk;

    // Kept apart so that synthesis does not merge the copies
    (* keep *) logic [63:0] match_q;
    (* keep *) logic [11:0] initiator_q;

    bstm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (issue_valid),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      match_q     <= issue_match;
      initiator_q <= issue_initiator;
    end

    assign copy_match[g]     = match_q;
    assign copy_initiator[g] = initiator_q;
  end

  // WRITE REGISTER
  // The match and ignore bits are stored as two masks, the bits that must be one
  // and the bits that must be zero, so each compared bit costs one AND-OR gate.
  logic         wr_valid_q;
  logic         wr_clk;
  logic [63:0]  wr_need_one;
  logic [63:0]  wr_need_zero;
  logic [11:0]  wr_initiator;
  logic         wr_any_initiator;
  logic [10:0]  wr_handle;

  logic         head_taken;                  // loaded from the buffer head and taken in the same cycle

  always_ff @(posedge clk) begin
    if (rst_q)
      wr_valid_q <= 1'b0;
    else
      wr_valid_q <= wr_valid & ~head_taken;
  end

  bstm_clock_gate u_wr_clock_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_need_one      <= wr_entry[63:0] & ~wr_entry[127:64];
    wr_need_zero     <= ~wr_entry[63:0] & ~wr_entry[127:64];
    wr_initiator     <= wr_entry[139:128];
    wr_any_initiator <= &wr_entry[139:128];
    wr_handle        <= wr_entry[150:140];
  end

  // FREE SLOT SELECT
  logic [WINDOW_DEPTH-1:0] slot_valid;
  logic [WINDOW_DEPTH-1:0] free_first;
  logic [WINDOW_DEPTH-1:0] write_select;
  logic [WINDOW_DEPTH-1:0] free_below;         // some lower slot is free

  // Lowest free slot, through a logarithmic prefix OR
  always_comb begin
    free_below = {~slot_valid[WINDOW_DEPTH-2:0], 1'b0};
    for (int span = 1; span < WINDOW_DEPTH; span = span * 2) begin
      free_below = free_below | (free_below << span);
    end
    free_first = ~slot_valid & ~free_below;
  end

  // The slot is written whenever the write register holds an entry, also when the
  // entry wins its own compare. Its valid bit then stays low, but the handle is
  // there for the result mux in the next cycle.
  assign write_select = free_first & {WINDOW_DEPTH{wr_valid_q}};

  // SLOTS AND COMPARE
  logic [WINDOW_DEPTH-1:0] slot_hit;
  logic [10:0]             slot_handle [WINDOW_DEPTH];

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_slot
    localparam int GROUP = i * NUM_COPIES / WINDOW_DEPTH;   // copy placed beside this slot

    logic        slot_clk;
    logic [63:0] need_one;
    logic [63:0] need_zero;
    logic [11:0] initiator;
    logic        any_initiator;
    logic [10:0] handle;
    logic [63:0] mismatch;
    logic        initiator_ok;

    bstm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      need_one      <= wr_need_one;
      need_zero     <= wr_need_zero;
      initiator     <= wr_initiator;
      any_initiator <= wr_any_initiator;
      handle        <= wr_handle;
    end

    assign mismatch     = (copy_match[GROUP] & need_zero) | (~copy_match[GROUP] & need_one);
    assign initiator_ok = any_initiator | (copy_initiator[GROUP] == initiator);
    assign slot_hit[i]  = slot_valid[i] & initiator_ok & ~|mismatch;
    assign slot_handle[i] = handle;
  end

  // WRITE REGISTER AND READ-AHEAD COMPARE
  logic [63:0]            wr_mismatch;
  logic                   wr_initiator_ok;
  logic                   wr_hit;
  logic [AHEAD_DEPTH-1:0] ahead_hit;

  assign wr_mismatch     = (copy_match[NUM_COPIES] & wr_need_zero)
                         | (~copy_match[NUM_COPIES] & wr_need_one);
  assign wr_initiator_ok = wr_any_initiator | (copy_initiator[NUM_COPIES] == wr_initiator);
  assign wr_hit          = wr_valid_q & wr_initiator_ok & ~|wr_mismatch;

  for (genvar k = 0; k < AHEAD_DEPTH; k++) begin : g_ahead
    logic [63:0] mismatch;
    logic        initiator_ok;

    assign mismatch     = (copy_match[NUM_COPIES] & ahead_need_zero[k])
                        | (~copy_match[NUM_COPIES] & ahead_need_one[k]);
    assign initiator_ok = ahead_any_initiator[k] | (copy_initiator[NUM_COPIES] == ahead_initiator[k]);
    assign ahead_hit[k] = ahead_valid[k] & initiator_ok & ~|mismatch;
  end

  // AGE MATRIX
  logic [PAIRS-1:0]        lower_older;        // set when the lower slot of the pair is older
  logic [WINDOW_DEPTH-1:0] older_than [WINDOW_DEPTH];

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_row
    for (genvar j = 0; j < WINDOW_DEPTH; j++) begin : g_column
      if (j < i) begin : g_lower
        assign older_than[i][j] = lower_older[pair_index(j, i)];
      end else if (j > i) begin : g_higher
        assign older_than[i][j] = ~lower_older[pair_index(i, j)];
      end else begin : g_self
        assign older_than[i][j] = 1'b0;
      end
    end
  end

  // A written slot becomes the youngest. The bits of a free slot are stale, which
  // is harmless because a free slot never hits.
  always_ff @(posedge clk) begin
    for (int higher = 1; higher < WINDOW_DEPTH; higher++) begin
      for (int lower = 0; lower < higher; lower++) begin
        if (write_select[higher])
          lower_older[pair_index(lower, higher)] <= 1'b1;
        else if (write_select[lower])
          lower_older[pair_index(lower, higher)] <= 1'b0;
      end
    end
  end

  // FIRST MATCH
  logic [WINDOW_DEPTH-1:0] slot_first;
  logic                    any_slot_hit;
  logic                    wr_first;

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_first
    assign slot_first[i] = slot_hit[i] & ~|(slot_hit & older_than[i]);
  end

  // The write register is younger than every slot, and the read-ahead buffer
  // younger still. Its head and age matrix come from flops in the spill.
  logic [AHEAD_DEPTH-1:0] ahead_first;
  logic                   head_hit;
  logic                   any_ahead_hit;

  for (genvar k = 0; k < AHEAD_DEPTH; k++) begin : g_ahead_first
    assign ahead_first[k] = ahead_hit[k] & ~|(ahead_hit & ahead_older[k]);
  end

  assign head_hit      = wr_valid & |(ahead_hit & ahead_head);
  assign any_ahead_hit = |ahead_hit;

  assign any_slot_hit = |slot_hit;
  assign wr_first     = wr_hit & ~any_slot_hit;
  assign cmp_hit      = cmp_valid & (any_slot_hit | wr_hit | any_ahead_hit);

  // TAKE AND INVALIDATE
  // The broadcast registers hold their last header between compares, so the
  // compare valid and the squash qualify the outcome after the first match. This
  // also keeps the squash, which comes from the order unit, off the compare.
  // The buffer head taken in the cycle it is loaded into the write register
  // leaves the register empty.
  logic                    take_enable;
  logic [WINDOW_DEPTH-1:0] slot_take;
  logic                    wr_take;
  logic                    take;
  logic                    window_take;        // a slot, the write register or the head being loaded

  assign take_enable = cmp_valid & ~cmp_squash;
  assign slot_take   = slot_first & {WINDOW_DEPTH{take_enable}};
  assign wr_take     = wr_first & take_enable;
  assign ahead_take  = ahead_first & {AHEAD_DEPTH{~any_slot_hit & ~wr_hit & take_enable}};
  assign head_taken  = head_hit & ~any_slot_hit & ~wr_hit & take_enable;
  assign take        = (any_slot_hit | wr_hit | any_ahead_hit) & take_enable;
  assign window_take = (any_slot_hit | wr_hit | head_hit) & take_enable;

  always_ff @(posedge clk) begin
    if (rst_q)
      slot_valid <= '0;
    else
      slot_valid <= (slot_valid & ~slot_take) | (write_select & {WINDOW_DEPTH{~wr_take}});
  end

  // RESULT
  // A buffer place taken in one cycle can be written at the end of the next at
  // the earliest, so its handle is still there for the result.
  logic [WINDOW_DEPTH-1:0] winner;
  logic [AHEAD_DEPTH-1:0]  ahead_winner;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      res_valid    <= 1'b0;
      res_hit      <= 1'b0;
      winner       <= '0;
      ahead_winner <= '0;
    end else begin
      res_valid    <= take_enable;
      res_hit      <= take;
      winner       <= slot_take | (write_select & {WINDOW_DEPTH{wr_take}});
      ahead_winner <= ahead_take;
    end
  end

  always_comb begin
    res_handle = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      res_handle = res_handle | (slot_handle[i] & {11{winner[i]}});
    end
    for (int k = 0; k < AHEAD_DEPTH; k++) begin
      res_handle = res_handle | (ahead_handle[k] & {11{ahead_winner[k]}});
    end
  end

  // OCCUPANCY
  // Both outcomes of the take are prepared ahead of it, so only a mux follows the
  // compare.
  logic [5:0] occupancy_loaded;
  logic [5:0] occupancy_taken;

  assign occupancy_loaded = occupancy + {5'd0, wr_valid};
  assign occupancy_taken  = occupancy_loaded - 6'd1;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      occupancy <= '0;
      full      <= 1'b0;
    end else if (window_take) begin
      occupancy <= occupancy_taken;
      full      <= occupancy_taken >= 6'(WINDOW_DEPTH);
    end else begin
      occupancy <= occupancy_loaded;
      full      <= occupancy_loaded >= 6'(WINDOW_DEPTH);
    end
  end

endmodule
