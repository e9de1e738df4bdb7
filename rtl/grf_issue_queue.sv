module grf_issue_queue
  import grf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       mode_large,
  input  logic                       hold,

  input  logic                       issue_valid,
  output logic [3:0]                 issue_ready,
  input  logic [1:0]                 issue_thread,
  input  logic [REG_BITS-1:0]        issue_src0,
  input  logic [REG_BITS-1:0]        issue_src1,
  input  logic [REG_BITS-1:0]        issue_dst,
  input  logic                       issue_src0_en,
  input  logic                       issue_src1_en,
  input  logic                       issue_dst_en,
  input  logic                       issue_send,

  input  logic [4:0]                 grant,
  input  logic                       set_valid,
  input  logic [INDEX_BITS-1:0]      set_index,
  input  logic                       write_clear_valid,
  input  logic [INDEX_BITS-1:0]      write_clear_index,
  input  logic                       return_clear_valid,
  input  logic [INDEX_BITS-1:0]      return_clear_index,
  input  logic [2:0]                 arrival_pending,
  output logic                       busy,
  output logic [4:0]                 candidate_valid,
  output logic [4:0][1:0]            candidate_thread,
  output logic [4:0][4:0]            candidate_older,
  output logic [4:0][INDEX_BITS-1:0] candidate_src0_index,
  output logic [4:0][INDEX_BITS-1:0] candidate_src1_index,
  output logic [4:0][INDEX_BITS-1:0] candidate_dst_index,
  output logic [4:0]                 candidate_src0_en,
  output logic [4:0]                 candidate_src1_en,
  output logic [4:0]                 candidate_dst_en,
  output logic [4:0]                 candidate_send,
  output logic [4:0][7:0]            candidate_src0_bank,
  output logic [4:0][7:0]            candidate_src1_bank,
  output logic [3:0][2:0]            head_pending,
  output logic [3:0][7:0]            arrival_src0_select,
  output logic [3:0][7:0]            arrival_src1_select,
  output logic [3:0][7:0]            arrival_dst_select
);

  localparam int ENTRY_BITS = 3 * INDEX_BITS + 4;
  localparam int ARRIVAL = 4;

  // a head holds the raw entry and its decoded banks. the arrival register also holds the
  // scoreboard selects for its lookup.
  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [7:0]            src0_bank;
    logic [7:0]            src1_bank;
  } slot_t;

  typedef struct packed {
    slot_t                 slot;
    logic [3:0][7:0]       src0_select;
    logic [3:0][7:0]       src1_select;
    logic [3:0][7:0]       dst_select;
  } arrival_t;

  logic [INDEX_BITS-1:0] src0_index;
  logic [INDEX_BITS-1:0] src1_index;
  logic [INDEX_BITS-1:0] dst_index;
  logic [1:0]            queue;
  logic [ENTRY_BITS-1:0] incoming;
  arrival_t              incoming_slot;
  arrival_t              arrival;
  logic                  arrival_valid;
  logic [1:0]            arrival_queue;
  logic [3:0]            arrival_here;
  slot_t [3:0]           head;
  logic [3:0]            head_valid;
  logic [3:0][ENTRY_BITS-1:0] tail;
  logic [3:0]            tail_valid;
  logic [3:0]            push;
  logic [3:0]            pop;
  logic [3:0]            arrive;
  logic [3:0]            head_from_tail;
  logic [3:0]            head_from_arrival;
  logic [3:0]            tail_from_arrival;
  logic [3:0]            head_refill;
  logic [3:0]            granted_here;
  logic [3:0][1:0]       count;
  logic [3:0]            ready_next;
  logic [7:0][7:0]       older;
  logic [6:0][7:0]       older_next;
  logic [7:0]            keep;
  logic [7:0]            from_tail;
  logic [7:0]            from_arrival;
  logic [2:0]            arrival_flag_next;
  logic [3:0][2:0]       head_flag;
  logic [3:0][2:0]       head_flag_next;
  logic [3:0][2:0]       tail_flag;
  logic [3:0][2:0]       tail_flag_next;

  function automatic logic [7:0] bank_select(input logic enable, input logic [2:0] bank);
    bank_select = enable ? 8'd1 << bank : 8'd0;
  endfunction

  // one line for each bank and each value of the low row bits, so each line drives 16 of the
  // scoreboard's 512 bits. these index bits are register bits in both modes, so the remap is not in
  // the way.
  function automatic logic [3:0][7:0] lookup_select(input logic enable, input logic [1:0] row_low, input logic [2:0] bank);
    lookup_select = '0;
    lookup_select[row_low] = bank_select(enable, bank);
  endfunction

  function automatic slot_t decode(input logic [ENTRY_BITS-1:0] entry);
    logic [2:0][INDEX_BITS-1:0] index;
    logic [2:0]                 enable;
    index = entry[3 * INDEX_BITS-1:0];
    enable = entry[3 * INDEX_BITS +: 3];
    decode.entry = entry;
    decode.src0_bank = bank_select(enable[0], index[0][2:0]);
    decode.src1_bank = bank_select(enable[1], index[1][2:0]);
  endfunction

  function automatic arrival_t decode_arrival(input logic [ENTRY_BITS-1:0] entry);
    logic [2:0][INDEX_BITS-1:0] index;
    logic [2:0]                 enable;
    index = entry[3 * INDEX_BITS-1:0];
    enable = entry[3 * INDEX_BITS +: 3];
    decode_arrival.slot = decode(entry);
    decode_arrival.src0_select = lookup_select(enable[0], index[0][4:3], index[0][2:0]);
    decode_arrival.src1_select = lookup_select(enable[1], index[1][4:3], index[1][2:0]);
    decode_arrival.dst_select = lookup_select(enable[2], index[2][4:3], index[2][2:0]);
  endfunction

  // the scoreboard update of one edge applied to the flags of an entry, with the scoreboard's own
  // precedence: the registered destination sets, and a clear of the same register wins
  function automatic logic [2:0] flag_update(input logic [2:0] flag, input logic [ENTRY_BITS-1:0] entry);
    logic [2:0][INDEX_BITS-1:0] index;
    logic [2:0]                 enable;
    logic                       set;
    logic                       clear;
    index = entry[3 * INDEX_BITS-1:0];
    enable = entry[3 * INDEX_BITS +: 3];
    for (int operand = 0; operand < 3; operand++) begin
      set = enable[operand] & set_valid & (set_index == index[operand]);
      clear = (write_clear_valid & (write_clear_index == index[operand]))
            | (return_clear_valid & (return_clear_index == index[operand]));
      flag_update[operand] = (flag[operand] | set) & !clear;
    end
  endfunction

  // remap at the port
  grf_remap u_remap_src0 (
    .mode_large      (mode_large),
    .thread          (issue_thread),
    .register_number (issue_src0),
    .index           (src0_index)
  );

  grf_remap u_remap_src1 (
    .mode_large      (mode_large),
    .thread          (issue_thread),
    .register_number (issue_src1),
    .index           (src1_index)
  );

  grf_remap u_remap_dst (
    .mode_large      (mode_large),
    .thread          (issue_thread),
    .register_number (issue_dst),
    .index           (dst_index)
  );

  // in large mode thread[1] is ignored and the request joins the queue of thread[0]
  assign queue = mode_large ? {1'b0, issue_thread[0]} : issue_thread;

  // a send without dst_en (a store) gets no return, so it takes no tag and is queued as a plain read.
  // the gate sits here to keep it out of the check cycle.
  assign incoming = {issue_send & issue_dst_en, issue_dst_en, issue_src1_en, issue_src0_en, dst_index, src1_index, src0_index};
  assign incoming_slot = decode_arrival(incoming);

  // arrival register
  // it loads every cycle, since a request leaves it at the next edge either granted or queued. this
  // keeps the port inputs on one register with no enable.
  for (genvar thread = 0; thread < 4; thread++) begin : g_push
    assign push[thread] = issue_valid & issue_ready[thread] & (queue == 2'(thread));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= |push;
    end
  end

  always_ff @(posedge clk) begin
    arrival <= incoming_slot;
    arrival_queue <= queue;
  end

  for (genvar thread = 0; thread < 4; thread++) begin : g_arrival_here
    assign arrival_here[thread] = arrival_valid & (arrival_queue == 2'(thread));
  end

  // queue moves
  // the arrival register is a candidate only while its queue is empty, so it is granted, or it moves
  // in behind the entries of its thread
  for (genvar thread = 0; thread < 4; thread++) begin : g_move
    assign granted_here[thread] = grant[ARRIVAL] & (arrival_queue == 2'(thread));
    assign pop[thread] = grant[thread];
    assign arrive[thread] = arrival_here[thread] & !granted_here[thread];
    assign head_from_tail[thread] = pop[thread] & tail_valid[thread];
    assign head_from_arrival[thread] = arrive[thread] & (!head_valid[thread] | (pop[thread] & !tail_valid[thread]));
    assign tail_from_arrival[thread] = arrive[thread] & !head_from_arrival[thread];
    assign head_refill[thread] = !head_valid[thread] | pop[thread];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      tail_valid <= '0;
    end else begin
      head_valid <= (head_valid & ~pop) | head_from_tail | head_from_arrival;
      tail_valid <= (tail_valid & ~pop) | tail_from_arrival;
    end
  end

  // The heads load through an enable on the data rather than a clock gate. The gate's enable comes
  // from the grant at the end of the check cycle, and the tree clocked the gate 162 ps ahead of the
  // registers, so its enable missed by 158 ps after the tree (run p11). A tail that becomes the head
  // is decoded on the way, off the port path.
  for (genvar thread = 0; thread < 4; thread++) begin : g_slot
    always_ff @(posedge clk) begin
      if (head_refill[thread]) begin
        head[thread] <= tail_valid[thread] ? decode(tail[thread]) : arrival.slot;
      end
    end

    always_ff @(posedge clk) begin
      if (!tail_valid[thread] || pop[thread]) begin
        tail[thread] <= arrival.slot.entry;
      end
    end
  end

  // pending flags
  // every queue slot keeps a flag for each enabled register in place of a scoreboard lookup. the
  // flags follow every set and clear, and a request entering a slot brings the arrival's own lookup
  // or the tail's flags, updated at that edge, so a flag always equals its scoreboard bit.
  assign arrival_flag_next = flag_update(arrival_pending, arrival.slot.entry);

  for (genvar thread = 0; thread < 4; thread++) begin : g_flag
    assign head_flag_next[thread] = flag_update(head_flag[thread], head[thread].entry);
    assign tail_flag_next[thread] = flag_update(tail_flag[thread], tail[thread]);

    always_ff @(posedge clk) begin
      if (!head_refill[thread]) begin
        head_flag[thread] <= head_flag_next[thread];
      end else if (tail_valid[thread]) begin
        head_flag[thread] <= tail_flag_next[thread];
      end else begin
        head_flag[thread] <= arrival_flag_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!tail_valid[thread] || pop[thread]) begin
        tail_flag[thread] <= arrival_flag_next;
      end else begin
        tail_flag[thread] <= tail_flag_next[thread];
      end
    end
  end

  assign head_pending = head_flag;

  // ready bits
  // a thread holds at most its two queue entries and the arrival register. ready is set only when
  // the thread will hold at most one request after this edge, so the next one can wait in the
  // arrival register and then in the queue.
  for (genvar thread = 0; thread < 4; thread++) begin : g_count
    assign count[thread] = 2'(head_valid[thread]) + 2'(tail_valid[thread]) + 2'(arrival_here[thread]);
    assign ready_next[thread] = (count[thread] == 2'd0)
                              | ((count[thread] == 2'd1) & (!push[thread] | pop[thread] | granted_here[thread]))
                              | ((count[thread] == 2'd2) & !push[thread] & (pop[thread] | granted_here[thread]));
  end

  // ready bits 2 and 3 copy bits 0 and 1 in large mode, so the bit the EU reads names the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ready <= '0;
    end else if (hold) begin
      issue_ready <= '0;
    end else if (mode_large) begin
      issue_ready <= {ready_next[1:0], ready_next[1:0]};
    end else begin
      issue_ready <= ready_next;
    end
  end

  // age order
  // slots 0 to 3 are the heads and 4 to 7 the tails. a request moved in from the arrival register is
  // the youngest, and a tail that becomes the head keeps its place. a slot either keeps its entry,
  // takes the tail of its thread (heads only) or takes the arrival register.
  for (genvar thread = 0; thread < 4; thread++) begin : g_source
    assign keep[thread] = !head_refill[thread];
    assign keep[thread + 4] = tail_valid[thread] & !pop[thread];
    assign from_tail[thread] = head_from_tail[thread];
    assign from_tail[thread + 4] = 1'b0;
    assign from_arrival[thread] = head_from_arrival[thread];
    assign from_arrival[thread + 4] = tail_from_arrival[thread];
  end

  for (genvar i = 0; i < 8; i++) begin : g_age_next
    for (genvar j = i + 1; j < 8; j++) begin : g_pair
      localparam int TAIL_I = i < 4 ? i + 4 : i;
      localparam int TAIL_J = j < 4 ? j + 4 : j;

      assign older_next[i][j] = !from_arrival[i]
                              & (from_arrival[j]
                              | (keep[i] & keep[j] & older[i][j])
                              | (keep[i] & from_tail[j] & older[i][TAIL_J])
                              | (from_tail[i] & keep[j] & older[TAIL_I][j])
                              | (from_tail[i] & from_tail[j] & older[TAIL_I][TAIL_J]));
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_age_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < 8; j++) begin : g_age_pair
      logic first;

      always_ff @(posedge clk) begin
        first <= older_next[i][j];
      end

      assign older[i][j] = first;
      assign older[j][i] = !first;
    end
  end

  // candidates, the four heads and then the arrival register, which is younger than every slot
  always_comb begin
    for (int thread = 0; thread < 4; thread++) begin
      candidate_valid[thread] = head_valid[thread];
      candidate_thread[thread] = 2'(thread);
      for (int other = 0; other < 4; other++) begin
        candidate_older[thread][other] = older[thread][other];
      end
      candidate_older[thread][ARRIVAL] = 1'b1;
      candidate_older[ARRIVAL][thread] = 1'b0;
    end
    candidate_older[ARRIVAL][ARRIVAL] = 1'b0;
    candidate_valid[ARRIVAL] = arrival_valid & !head_valid[arrival_queue];
    candidate_thread[ARRIVAL] = arrival_queue;
  end

  for (genvar candidate = 0; candidate < 5; candidate++) begin : g_candidate
    slot_t slot;

    if (candidate == ARRIVAL) begin : g_arrival
      assign slot = arrival.slot;
    end else begin : g_head
      assign slot = head[candidate];
    end

    assign {candidate_send[candidate], candidate_dst_en[candidate], candidate_src1_en[candidate], candidate_src0_en[candidate],
            candidate_dst_index[candidate], candidate_src1_index[candidate], candidate_src0_index[candidate]} = slot.entry;
    assign candidate_src0_bank[candidate] = slot.src0_bank;
    assign candidate_src1_bank[candidate] = slot.src1_bank;
  end

  assign arrival_src0_select = arrival.src0_select;
  assign arrival_src1_select = arrival.src1_select;
  assign arrival_dst_select = arrival.dst_select;

  assign busy = arrival_valid | (|head_valid) | (|tail_valid);

endmodule
