// Append FIFO: the youngest active receives, held in flops until the spill port is free.
module bstm_append_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Newly active receives
  input  logic         push_valid,
  input  logic [150:0] push_entry,          // {handle, initiator, ignore, match}
  output logic         room,
  output logic         empty,

  // Oldest entry, moved to the spill
  output logic         head_live,
  output logic [150:0] head_entry,
  input  logic         pop,

  // Search by a header in the slow path
  input  logic         search_capture,
  input  logic [63:0]  search_match,
  input  logic [11:0]  search_initiator,
  output logic         search_hit,
  output logic [10:0]  search_handle,
  input  logic         remove
);

  localparam int DEPTH = 8;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // FREE SLOT
  // A receive goes to the lowest free slot, so a slot that a hit or a move has
  // freed takes the next push. Age order is kept apart from the slot index.
  logic [DEPTH-1:0] entry_live;
  logic             free_found;
  logic [2:0]       free_index;
  logic [DEPTH-1:0] write_enable;

  bstm_first_set #(
    .WIDTH (DEPTH)
  ) u_free (
    .bits  (~entry_live),
    .found (free_found),
    .index (free_index)
  );

  assign room      = free_found;
  assign empty     = ~|entry_live;
  assign head_live = |entry_live;

  for (genvar i = 0; i < DEPTH; i++) begin : g_write
    assign write_enable[i] = push_valid & (free_index == 3'(i));
  end

  // ENTRIES
  logic [150:0]     entry [DEPTH];
  logic [DEPTH-1:0] entry_match;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [150:0] stored;

    bstm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign entry[i] = stored;

    bstm_match_compare u_compare (
      .header_match      (search_match),
      .header_initiator  (search_initiator),
      .receive_match     (stored[63:0]),
      .receive_ignore    (stored[127:64]),
      .receive_initiator (stored[139:128]),
      .hit               (entry_match[i])
    );
  end

  // AGE ORDER
  // One flop for each pair of slots, set while the lower slot holds the older
  // entry. A write makes its slot the youngest. Pairs with a free slot hold
  // stale values, which the live bits mask.
  logic [DEPTH-1:0] ahead [DEPTH];          // [i][j]: entry j is older than entry i

  for (genvar low = 0; low < DEPTH; low++) begin : g_low
    for (genvar high = low + 1; high < DEPTH; high++) begin : g_high
      logic low_older;

      always_ff @(posedge clk) begin
        if (write_enable[high])
          low_older <= 1'b1;
        else if (write_enable[low])
          low_older <= 1'b0;
      end

      assign ahead[high][low] = low_older;
      assign ahead[low][high] = ~low_older;
    end

    assign ahead[low][low] = 1'b0;
  end

  // HEAD
  logic [DEPTH-1:0] head_select;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_select[i] = entry_live[i] & ~|(entry_live & ahead[i]);
      head_entry     = head_entry | ({151{head_select[i]}} & entry[i]);
    end
  end

  // SEARCH
  // The compare is registered while the FIFO is frozen, and the oldest hit is
  // picked from the registered vector.
  logic [DEPTH-1:0] hit_vector;
  logic [DEPTH-1:0] winner;

  always_ff @(posedge clk) begin
    if (rst_q)
      hit_vector <= '0;
    else if (search_capture)
      hit_vector <= entry_match & entry_live;
  end

  always_comb begin
    search_handle = '0;
    for (int i = 0; i < DEPTH; i++) begin
      winner[i]     = hit_vector[i] & ~|(hit_vector & ahead[i]);
      search_handle = search_handle | ({11{winner[i]}} & entry[i][150:140]);
    end
  end

  assign search_hit = |hit_vector;

  // LIVE BITS
  always_ff @(posedge clk) begin
    if (rst_q)
      entry_live <= '0;
    else
      entry_live <= (entry_live & ~({DEPTH{pop}} & head_select) & ~({DEPTH{remove}} & winner)) | write_enable;
  end

endmodule
