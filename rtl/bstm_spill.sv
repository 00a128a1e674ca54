// Spill: active receives younger than the match window, kept as a list in age order.
module bstm_spill #(
  parameter int AHEAD_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Reads ahead of the window
  input  logic         refill_request,
  output logic         refill_available,
  output logic [1:0]   refill_in_flight,

  // Refill of the window from the head of the read-ahead buffer
  input  logic         refill_ready,
  output logic         refill_valid,
  output logic [150:0] refill_entry,       // {handle, initiator, ignore, match}

  // Read-ahead buffer, compared by the window
  output logic [AHEAD_DEPTH-1:0]                   ahead_valid,
  output logic [AHEAD_DEPTH-1:0][63:0]             ahead_need_one,
  output logic [AHEAD_DEPTH-1:0][63:0]             ahead_need_zero,
  output logic [AHEAD_DEPTH-1:0][11:0]             ahead_initiator,
  output logic [AHEAD_DEPTH-1:0]                   ahead_any_initiator,
  output logic [AHEAD_DEPTH-1:0][10:0]             ahead_handle,
  output logic [AHEAD_DEPTH-1:0]                   ahead_head,        // oldest valid entry
  output logic [AHEAD_DEPTH-1:0][AHEAD_DEPTH-1:0]  ahead_older,       // [k][j]: entry j older than k
  input  logic [AHEAD_DEPTH-1:0]                   ahead_take,

  // Moves from the append FIFO to the tail
  input  logic         move_valid,
  input  logic [150:0] move_entry,
  output logic         move_room,

  // Search by a header in the slow path
  input  logic         search_start,
  input  logic [63:0]  search_match,
  input  logic [11:0]  search_initiator,
  output logic         search_done,
  output logic         search_hit,
  output logic [10:0]  search_handle,

  output logic [8:0]   count
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // LIST STATE
  logic [7:0]   next_index [256];
  logic [255:0] free_map;
  logic [7:0]   tail;
  logic [7:0]   walk;                      // next entry to read for a refill
  logic [8:0]   unread;                    // entries from walk to tail
  logic [7:0]   alloc_index;

  // Search walk
  logic         searching;
  logic [7:0]   cursor;
  logic [7:0]   cursor_previous;
  logic         cursor_first;
  logic [8:0]   remaining;

  // READ PIPELINE
  // Stage 1 is the cycle after the request, stage 2 has the SRAM data, stage 3
  // has it registered, stage 4 holds a registered search hit.
  logic         stage1_refill;
  logic         stage2_refill;
  logic         stage3_refill;
  logic         stage1_search;
  logic         stage2_search;
  logic         stage3_search;
  logic [7:0]   stage1_index;
  logic [7:0]   stage2_index;
  logic [7:0]   stage3_index;
  logic [7:0]   stage1_previous;
  logic [7:0]   stage2_previous;
  logic [7:0]   stage3_previous;
  logic [7:0]   stage1_next;
  logic [7:0]   stage2_next;
  logic [7:0]   stage3_next;
  logic         stage1_first;
  logic         stage2_first;
  logic         stage3_first;

  logic         hit_valid;
  logic [7:0]   hit_index;
  logic [7:0]   hit_previous;
  logic [7:0]   hit_next;
  logic         hit_first;
  logic [10:0]  hit_handle;

  // PORT REQUESTS
  logic         search_read;
  logic         refill_read;
  logic [7:0]   read_address;
  logic [7:0]   read_next;
  logic         landing;
  logic         move_direct;
  logic         move_write;
  logic         search_miss_done;

  assign refill_read  = refill_request;
  assign search_read  = searching & (remaining != 9'd0) & ~hit_valid;
  assign read_address = searching ? cursor : walk;
  assign read_next    = next_index[read_address];
  assign landing      = stage3_refill;

  // A move into a spill with nothing unread and no read in flight goes straight
  // to a free buffer place, so the window compares it from the next cycle and
  // not four cycles later, after a write and a read of the SRAM. Every older
  // spill entry is then in the buffer, so it lands as the youngest.
  assign move_direct = move_valid & (unread == 9'd0) & (refill_in_flight == 2'd0) & ~&ahead_valid;
  assign move_write  = move_valid & ~move_direct;

  assign search_miss_done = searching & (remaining == 9'd0) & ~stage1_search & ~stage2_search &
                            ~stage3_search & ~hit_valid;

  // MACROS
  logic         sram_valid;
  logic [7:0]   sram_address;
  logic [127:0] rdata_hi;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  rdata_lo;                  // bits [63:23] spare
  /* verilator lint_on UNUSEDSIGNAL */

  assign sram_valid   = refill_read | search_read | move_write;
  assign sram_address = move_write ? alloc_index : read_address;

  bstm_sram_256x128 u_spill_hi (
    .clk         (clk),
    .rst         (rst_q),
    .test_enable (scan_en),
    .req_valid   (sram_valid),
    .req_write   (move_write),
    .req_addr    (sram_address),
    .req_wdata   (move_entry[127:0]),
    .rdata       (rdata_hi)
  );

  bstm_sram_256x64 u_spill_lo (
    .clk         (clk),
    .rst         (rst_q),
    .test_enable (scan_en),
    .req_valid   (sram_valid),
    .req_write   (move_write),
    .req_addr    (sram_address),
    .req_wdata   ({41'd0, move_entry[150:128]}),
    .rdata       (rdata_lo)
  );

  // READ DATA REGISTER
  logic         data_clk;
  logic [150:0] data_q;

  bstm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (stage2_refill | stage2_search),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= {rdata_lo[22:0], rdata_hi};
  end

  // READ-AHEAD BUFFER
  // Entries read for a refill, and moves that go straight here, wait compared
  // by the window until it has a free slot. They stay in the spill count until
  // they leave, but the SRAM entries of those read are freed on arrival. Places
  // are taken like window slots, with an age matrix, so that a take frees its
  // place at once.
  logic [AHEAD_DEPTH-1:0] land_select;
  logic [150:0]           land_entry;
  logic [AHEAD_DEPTH-1:0] free_below;
  logic                   ahead_pop;
  logic                   ahead_taken;         // a take other than the popped head, last cycle
  localparam int USED_BITS = $clog2(AHEAD_DEPTH + 4);

  logic [USED_BITS-1:0]   ahead_used;
  logic [USED_BITS-1:0]   ahead_reserved;

  // Lowest free place
  always_comb begin
    free_below = '0;
    for (int k = 1; k < AHEAD_DEPTH; k++) begin
      free_below[k] = free_below[k-1] | ~ahead_valid[k-1];
    end
    land_select = ~ahead_valid & ~free_below & {AHEAD_DEPTH{landing | move_direct}};
  end

  assign land_entry = landing ? data_q : move_entry;

  for (genvar k = 0; k < AHEAD_DEPTH; k++) begin : g_ahead
    logic ahead_clk;

    bstm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (land_select[k]),
      .test_enable (scan_en),
      .gated_clk   (ahead_clk)
    );

    always_ff @(posedge ahead_clk) begin
      ahead_need_one[k]      <= land_entry[63:0] & ~land_entry[127:64];
      ahead_need_zero[k]     <= ~land_entry[63:0] & ~land_entry[127:64];
      ahead_initiator[k]     <= land_entry[139:128];
      ahead_any_initiator[k] <= &land_entry[139:128];
      ahead_handle[k]        <= land_entry[150:140];
    end

    assign ahead_head[k] = ahead_valid[k] & ~|(ahead_valid & ahead_older[k]);
  end

  // A landed entry is the youngest. Bits of free places are stale and masked.
  always_ff @(posedge clk) begin
    for (int k = 0; k < AHEAD_DEPTH; k++) begin
      for (int j = 0; j < AHEAD_DEPTH; j++) begin
        if (j == k)
          ahead_older[k][j] <= 1'b0;
        else if (land_select[k])
          ahead_older[k][j] <= 1'b1;
        else if (land_select[j])
          ahead_older[k][j] <= 1'b0;
      end
    end
  end

  assign ahead_pop = refill_ready & |ahead_valid;

  // The count drops a cycle after a take, which only delays a move
  always_ff @(posedge clk) begin
    if (rst_q) begin
      ahead_valid <= '0;
      ahead_taken <= 1'b0;
    end else begin
      ahead_valid <= (ahead_valid & ~ahead_take & ~(ahead_head & {AHEAD_DEPTH{ahead_pop}})) | land_select;
      ahead_taken <= |(ahead_take & ~(ahead_head & {AHEAD_DEPTH{ahead_pop}}));
    end
  end

  always_comb begin
    ahead_used = '0;
    for (int k = 0; k < AHEAD_DEPTH; k++) begin
      ahead_used = ahead_used + USED_BITS'(ahead_valid[k]);
    end
  end

  // The window rebuilds the masks from the raw form
  always_comb begin
    refill_entry = '0;
    for (int k = 0; k < AHEAD_DEPTH; k++) begin
      if (ahead_head[k])
        refill_entry = {ahead_handle[k], ahead_initiator[k], ~(ahead_need_one[k] | ahead_need_zero[k]),
                        ahead_need_one[k]};
    end
  end

  assign refill_valid = ahead_pop;

  // PIPELINE CONTROL
  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage1_refill <= 1'b0;
      stage2_refill <= 1'b0;
      stage3_refill <= 1'b0;
      stage1_search <= 1'b0;
      stage2_search <= 1'b0;
      stage3_search <= 1'b0;
    end else begin
      stage1_refill <= refill_read;
      stage2_refill <= stage1_refill;
      stage3_refill <= stage2_refill;
      stage1_search <= search_read;
      stage2_search <= stage1_search & ~hit_valid;
      stage3_search <= stage2_search & ~hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_index    <= read_address;
    stage1_previous <= cursor_previous;
    stage1_next     <= read_next;
    stage1_first    <= cursor_first;
    stage2_index    <= stage1_index;
    stage2_previous <= stage1_previous;
    stage2_next     <= stage1_next;
    stage2_first    <= stage1_first;
    stage3_index    <= stage2_index;
    stage3_previous <= stage2_previous;
    stage3_next     <= stage2_next;
    stage3_first    <= stage2_first;
  end

  // SEARCH COMPARE
  logic stage3_hit;

  bstm_match_compare u_compare (
    .header_match      (search_match),
    .header_initiator  (search_initiator),
    .receive_match     (data_q[63:0]),
    .receive_ignore    (data_q[127:64]),
    .receive_initiator (data_q[139:128]),
    .hit               (stage3_hit)
  );

  always_ff @(posedge clk) begin
    if (rst_q)
      hit_valid <= 1'b0;
    else
      hit_valid <= stage3_search & stage3_hit & ~hit_valid;
  end

  always_ff @(posedge clk) begin
    hit_index    <= stage3_index;
    hit_previous <= stage3_previous;
    hit_next     <= stage3_next;
    hit_first    <= stage3_first;
    hit_handle   <= data_q[150:140];
  end

  assign search_done   = hit_valid | search_miss_done;
  assign search_hit    = hit_valid;
  assign search_handle = hit_handle;

  // SEARCH WALK
  always_ff @(posedge clk) begin
    if (rst_q) begin
      searching <= 1'b0;
    end else if (search_start) begin
      searching <= 1'b1;
    end else if (search_done) begin
      searching <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      cursor       <= walk;
      cursor_first <= 1'b1;
      remaining    <= unread;
    end else if (search_read) begin
      cursor          <= read_next;
      cursor_previous <= cursor;
      cursor_first    <= 1'b0;
      remaining       <= remaining - 9'd1;
    end
  end

  // LINKS
  // A move links the new entry behind the tail. A search hit away from the head
  // links its neighbours. Both never happen in one cycle, since moves are frozen
  // during a search.
  logic       link_write;
  logic [7:0] link_address;
  logic [7:0] link_data;

  assign link_write   = move_write | (hit_valid & ~hit_first);
  assign link_address = move_write ? tail : hit_previous;
  assign link_data    = move_write ? alloc_index : hit_next;

  always_ff @(posedge clk) begin
    if (link_write)
      next_index[link_address] <= link_data;
  end

  // WALK, TAIL AND COUNTS
  // An entry stays in the count until it leaves the read-ahead buffer. No head
  // pointer is kept: a search starts at the walk pointer, once no read is in
  // flight.
  always_ff @(posedge clk) begin
    if (move_write)
      tail <= alloc_index;
    else if (hit_valid & ~hit_first & (hit_index == tail))
      tail <= hit_previous;
  end

  always_ff @(posedge clk) begin
    if (refill_read)
      walk <= read_next;
    else if (move_write & (unread == 9'd0))
      walk <= alloc_index;
    else if (hit_valid & hit_first)
      walk <= hit_next;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      count  <= 9'd0;
      unread <= 9'd0;
    end else begin
      count  <= count + {8'd0, move_valid} - {8'd0, ahead_pop} - {8'd0, ahead_taken} - {8'd0, hit_valid};
      unread <= unread + {8'd0, move_write} - {8'd0, refill_read} - {8'd0, hit_valid};
    end
  end

  // A read is made only while the buffer will have a place for it, counting the
  // reads in flight and the entry that leaves in this cycle.
  assign refill_in_flight = {1'b0, stage1_refill} + {1'b0, stage2_refill} + {1'b0, stage3_refill};
  assign ahead_reserved   = ahead_used + USED_BITS'(refill_in_flight);
  assign refill_available = (unread != 9'd0) & (ahead_reserved < USED_BITS'(AHEAD_DEPTH) + USED_BITS'(ahead_pop));

  // FREE MAP AND ALLOCATION
  // The entry at alloc_index stays free until a move takes it, since frees only
  // add entries. The next candidate, another free entry, is therefore found every
  // cycle ahead of the move, and the move only selects it. With the spill full the
  // index is stale and is not masked, so a freed entry there is found again.
  logic [255:0] taken;
  logic         candidate_found;
  logic [7:0]   candidate;
  logic         alloc_step;
  logic         alloc_ready;

  assign taken      = {255'd0, 1'b1} << alloc_index;
  assign alloc_step = move_write | ~alloc_ready;

  bstm_first_set #(
    .WIDTH (256)
  ) u_alloc (
    .bits  (free_map & ~(taken & {256{alloc_ready}})),
    .found (candidate_found),
    .index (candidate)
  );

  always_ff @(posedge clk) begin
    if (rst_q) begin
      alloc_index <= 8'd0;
      alloc_ready <= 1'b0;
    end else if (alloc_step) begin
      alloc_index <= candidate;
      alloc_ready <= candidate_found;
    end
  end

  // Entries in the read-ahead buffer have free SRAM entries but still count
  assign move_room = alloc_ready & ~count[8];

  always_ff @(posedge clk) begin
    if (rst_q)
      free_map <= '1;
    else
      free_map <= (free_map & ~(taken & {256{move_write}})) | ({255'd0, landing} << stage3_index) |
                  ({255'd0, hit_valid} << hit_index);
  end

endmodule
