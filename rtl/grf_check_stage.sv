module grf_check_stage
  import grf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [4:0]                 candidate_valid,
  input  logic [4:0][1:0]            candidate_thread,
  input  logic [4:0][4:0]            candidate_older,
  input  logic [4:0][INDEX_BITS-1:0] candidate_src0_index,
  input  logic [4:0][INDEX_BITS-1:0] candidate_src1_index,
  input  logic [4:0][INDEX_BITS-1:0] candidate_dst_index,
  input  logic [4:0]                 candidate_src0_en,
  input  logic [4:0]                 candidate_src1_en,
  input  logic [4:0]                 candidate_dst_en,
  input  logic [4:0]                 candidate_send,
  input  logic [4:0][7:0]            candidate_src0_bank,
  input  logic [4:0][7:0]            candidate_src1_bank,
  input  logic [3:0][2:0]            head_pending,
  input  logic [3:0][7:0]            arrival_src0_select,
  input  logic [3:0][7:0]            arrival_src1_select,
  input  logic [3:0][7:0]            arrival_dst_select,
  input  logic                       tag_available,
  input  logic [TAG_BITS-1:0]        head_tag,
  input  logic                       drain,
  input  logic [3:0]                 write_select,
  input  logic [3:0][7:0]            write_bank,
  input  logic [5:0]                 return_select,
  input  logic [5:0][7:0]            return_bank,

  input  logic                       write_clear_valid,
  input  logic [INDEX_BITS-1:0]      write_clear_index,
  input  logic                       return_clear_valid,
  input  logic [INDEX_BITS-1:0]      return_clear_index,

  output logic [4:0]                 grant,
  output logic [2:0]                 arrival_pending,
  output logic                       set_valid,
  output logic [INDEX_BITS-1:0]      set_index,
  output logic                       tag_pop,
  output logic [3:0]                 write_reserved,
  output logic [5:0]                 return_reserved,
  output logic [7:0]                 late_banks,
  output logic                       any_pending,

  output logic [7:0]                 read_banks,
  output logic [7:0][5:0]            read_rows,

  output logic                       granted_valid,
  output logic [1:0]                 granted_thread,
  output logic                       granted_src0_en,
  output logic                       granted_src1_en,
  output logic [INDEX_BITS-1:0]      granted_src0_index,
  output logic [INDEX_BITS-1:0]      granted_src1_index,
  output logic                       granted_late,
  output logic                       granted_same,
  output logic [TAG_BITS-1:0]        granted_tag,

  output logic                       send_grant,
  output logic [TAG_BITS-1:0]        send_grant_tag,
  output logic [INDEX_BITS-1:0]      send_grant_index
);

  localparam int REGISTERS = 1 << INDEX_BITS;
  localparam int CANDIDATES = 5;
  localparam int ARRIVAL = 4;

  logic [REGISTERS-1:0]             pending;
  logic [REGISTERS-1:0]             set_mask;
  logic [REGISTERS-1:0]             write_clear_mask;
  logic [REGISTERS-1:0]             return_clear_mask;
  logic [4:0][2:0]                  candidate_pending;
  logic [4:0]                       pending_stall;
  logic [4:0]                       released;
  logic [4:0]                       late_bank_conflict;
  logic [4:0]                       late_channel_conflict;
  logic [4:0]                       write_conflict;
  logic [4:0]                       allowed;
  logic [4:0]                       first_ready;
  logic                             late_wait;
  logic [4:0]                       late_wait_hold;
  logic [4:0]                       eligible;
  logic [3:0]                       head_grant;
  logic                             arrival_grant;
  logic [4:0]                       may_go;
  logic [4:0]                       reserved;
  logic [4:0]                       blocked;
  logic [3:0]                       blocked_next;
  logic [4:0]                       same;
  logic [4:0][7:0][5:0]             candidate_row;
  logic [4:0][7:0]                  banks;
  logic [4:0][3:0]                  write_hit;
  logic [4:0][5:0]                  return_hit;
  logic [4:0]                       late;
  logic                             late_active;
  logic [7:0]                       granted_src1_bank;
  logic                             any_grant;
  logic                             head_send;
  logic                             head_dst_en;
  logic [INDEX_BITS-1:0]            head_dst_index;
  logic [1:0]                       head_thread;
  logic                             head_src0_en;
  logic                             head_src1_en;
  logic [INDEX_BITS-1:0]            head_src0_index;
  logic [INDEX_BITS-1:0]            head_src1_index;
  logic [7:0]                       head_src1_bank;
  logic                             head_late;
  logic                             head_same;
  logic [7:0]                       head_read_banks;
  logic [7:0][5:0]                  head_read_rows;
  logic                             grant_send;
  logic                             grant_dst_en;
  logic [INDEX_BITS-1:0]            grant_dst_index;
  logic [1:0]                       grant_thread;
  logic                             grant_src0_en;
  logic                             grant_src1_en;
  logic [INDEX_BITS-1:0]            grant_src0_index;
  logic [INDEX_BITS-1:0]            grant_src1_index;
  logic [7:0]                       grant_src1_bank;
  logic                             grant_late;
  logic                             grant_same;

  function automatic logic cleared(
    input logic                  enable,
    input logic [INDEX_BITS-1:0] index,
    input logic                  write_strobe,
    input logic [INDEX_BITS-1:0] write_target,
    input logic                  return_strobe,
    input logic [INDEX_BITS-1:0] return_target
  );
    cleared = enable & ((write_strobe & (write_target == index)) | (return_strobe & (return_target == index)));
  endfunction

  // oldest of the given candidates, one-hot
  function automatic logic [4:0] oldest(input logic [4:0] request, input logic [4:0][4:0] older);
    for (int i = 0; i < CANDIDATES; i++) begin
      oldest[i] = request[i];
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] & (!request[j] | older[i][j]);
        end
      end
    end
  endfunction

  // scoreboard lookup of the arrival register in three levels of AND-OR for each register. the
  // select lines hold the bank and the low row bits, so the first level takes one bit of each row
  // and the last picks by the high row bits. the queue heads keep flags instead.
  for (genvar operand = 0; operand < 3; operand++) begin : g_lookup
    logic [3:0][7:0]  lookup_select;
    logic [3:0]       lookup_high;
    logic [15:0][3:0] row_hit;
    logic [15:0]      high_hit;
    logic [15:0]      high_select;

    if (operand == 0) begin : g_src0
      assign lookup_select = arrival_src0_select;
      assign lookup_high = candidate_src0_index[ARRIVAL][8:5];
    end else if (operand == 1) begin : g_src1
      assign lookup_select = arrival_src1_select;
      assign lookup_high = candidate_src1_index[ARRIVAL][8:5];
    end else begin : g_dst
      assign lookup_select = arrival_dst_select;
      assign lookup_high = candidate_dst_index[ARRIVAL][8:5];
    end

    for (genvar row_high = 0; row_high < 16; row_high++) begin : g_high
      for (genvar row_low = 0; row_low < 4; row_low++) begin : g_low
        assign row_hit[row_high][row_low] = |(pending[row_high * 32 + row_low * 8 +: 8] & lookup_select[row_low]);
      end
      assign high_hit[row_high] = |row_hit[row_high];
    end

    assign high_select = 16'd1 << lookup_high;
    assign arrival_pending[operand] = |(high_hit & high_select);
  end

  assign candidate_pending = {arrival_pending, head_pending};

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
    logic [2:0][INDEX_BITS-1:0] lookup_index;
    logic [2:0]                 lookup_en;
    logic [2:0]                 just_set;

    assign lookup_index = {candidate_dst_index[candidate], candidate_src1_index[candidate], candidate_src0_index[candidate]};
    assign lookup_en = {candidate_dst_en[candidate], candidate_src1_en[candidate], candidate_src0_en[candidate]};

    // the destination granted at the last edge is not in the scoreboard or the flags yet
    for (genvar operand = 0; operand < 3; operand++) begin : g_just_set
      assign just_set[operand] = lookup_en[operand] & set_valid & (lookup_index[operand] == set_index);
    end

    assign pending_stall[candidate] = |(candidate_pending[candidate] | just_set);

    assign released[candidate] = cleared(lookup_en[0], lookup_index[0], write_clear_valid, write_clear_index, return_clear_valid, return_clear_index)
                               | cleared(lookup_en[1], lookup_index[1], write_clear_valid, write_clear_index, return_clear_valid, return_clear_index)
                               | cleared(lookup_en[2], lookup_index[2], write_clear_valid, write_clear_index, return_clear_valid, return_clear_index);

    // late read of the previous grant
    assign late_bank_conflict[candidate] = |(late_banks & (candidate_src0_bank[candidate] | candidate_src1_bank[candidate]));
    assign late_channel_conflict[candidate] = late_active & candidate_src0_en[candidate] & candidate_src1_en[candidate]
                                            & (candidate_src0_index[candidate][2] == granted_src1_index[2])
                                            & (candidate_src1_index[candidate][2] == granted_src1_index[2]);

    // banks that the write arbiter gives to writes and returns in the next cycle. the bank compare
    // is made for every buffer entry from registers, so only the arbiter's choice joins late.
    assign banks[candidate] = candidate_src0_bank[candidate] | candidate_src1_bank[candidate];

    for (genvar entry = 0; entry < 4; entry++) begin : g_write_hit
      assign write_hit[candidate][entry] = |(write_bank[entry] & banks[candidate]);
    end

    for (genvar entry = 0; entry < 6; entry++) begin : g_return_hit
      assign return_hit[candidate][entry] = |(return_bank[entry] & banks[candidate]);
    end

    assign write_conflict[candidate] = |(write_select & write_hit[candidate]) | |(return_select & return_hit[candidate]);

    // row that each bank reads if this candidate is granted
    for (genvar bank = 0; bank < 8; bank++) begin : g_row
      assign candidate_row[candidate][bank] = candidate_src0_bank[candidate][bank]
                                            ? candidate_src0_index[candidate][INDEX_BITS-1:3]
                                            : candidate_src1_index[candidate][INDEX_BITS-1:3];
    end

    assign allowed[candidate] = candidate_valid[candidate] & !drain & (!candidate_send[candidate] | tag_available);
    assign may_go[candidate] = allowed[candidate] & !blocked[candidate];
    assign late_wait_hold[candidate] = late_wait & (late[candidate] | candidate_send[candidate]);
    assign eligible[candidate] = allowed[candidate] & !late_bank_conflict[candidate] & !late_channel_conflict[candidate]
                               & !write_conflict[candidate] & !pending_stall[candidate] & !late_wait_hold[candidate];

    assign same[candidate] = candidate_src0_en[candidate] & candidate_src1_en[candidate]
                           & (candidate_src0_index[candidate] == candidate_src1_index[candidate]);
    assign late[candidate] = candidate_src0_en[candidate] & candidate_src1_en[candidate]
                           & (candidate_src0_index[candidate][2:0] == candidate_src1_index[candidate][2:0]) & !same[candidate];
  end

  assign late_active = granted_valid & granted_late;
  assign late_banks = granted_src1_bank & {8{late_active}};

  // The oldest head whose registers are free and which finds a tag and no drain can still meet the
  // late read of the last grant. Hold back every late read and load in that cycle, so that nothing
  // younger can renew the conflict or take the last tag, and the head goes in the next cycle. No
  // candidate older than that head is eligible, so the hold needs no age compare.
  assign first_ready = oldest({1'b0, allowed[3:0] & ~pending_stall[3:0]}, candidate_older);
  assign late_wait = |(first_ready[3:0] & (late_bank_conflict[3:0] | late_channel_conflict[3:0]));

  // grant to the oldest eligible candidate
  // the arrival register is younger than every head, so the heads' grant does not wait for its
  // lookup, and the arrival is granted only when no head is eligible
  assign head_grant = 4'(oldest({1'b0, eligible[3:0]}, candidate_older));
  assign arrival_grant = eligible[ARRIVAL] & !(|eligible[3:0]);
  assign grant = {arrival_grant, head_grant};
  assign any_grant = |eligible;

  // bank reservation
  // the oldest candidate that may go keeps its banks free of writes in the next cycle. the write
  // arbiter runs beside the check rather than after it, so this uses registered terms only, and it
  // gets the buffer entries that meet the reserved banks rather than the banks. a candidate held by
  // a pending bit that no clear reaches at this edge is held again in the next cycle, so it does not
  // reserve.
  assign reserved = oldest(may_go, candidate_older);

  always_comb begin
    write_reserved = '0;
    return_reserved = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      write_reserved = write_reserved | (write_hit[candidate] & {4{reserved[candidate]}});
      return_reserved = return_reserved | (return_hit[candidate] & {6{reserved[candidate]}});
    end
  end

  // a stalled arrival moves to the head of its empty queue and stays blocked there
  always_comb begin
    for (int thread = 0; thread < 4; thread++) begin
      blocked_next[thread] = (candidate_valid[thread] & pending_stall[thread] & !released[thread])
                           | (candidate_valid[4] & (candidate_thread[4] == 2'(thread)) & pending_stall[4] & !released[4]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked[3:0] <= '0;
    end else begin
      blocked[3:0] <= blocked_next;
    end
  end

  assign blocked[4] = 1'b0;

  // granted head, selected by the one-hot grant
  always_comb begin
    head_send = 1'b0;
    head_dst_en = 1'b0;
    head_dst_index = '0;
    head_thread = '0;
    head_src0_en = 1'b0;
    head_src1_en = 1'b0;
    head_src0_index = '0;
    head_src1_index = '0;
    head_src1_bank = '0;
    head_late = 1'b0;
    head_same = 1'b0;
    head_read_banks = '0;
    head_read_rows = '0;
    for (int candidate = 0; candidate < ARRIVAL; candidate++) begin
      head_send = head_send | (candidate_send[candidate] & head_grant[candidate]);
      head_dst_en = head_dst_en | (candidate_dst_en[candidate] & head_grant[candidate]);
      head_dst_index = head_dst_index | (candidate_dst_index[candidate] & {INDEX_BITS{head_grant[candidate]}});
      head_thread = head_thread | (candidate_thread[candidate] & {2{head_grant[candidate]}});
      head_src0_en = head_src0_en | (candidate_src0_en[candidate] & head_grant[candidate]);
      head_src1_en = head_src1_en | (candidate_src1_en[candidate] & head_grant[candidate]);
      head_src0_index = head_src0_index | (candidate_src0_index[candidate] & {INDEX_BITS{head_grant[candidate]}});
      head_src1_index = head_src1_index | (candidate_src1_index[candidate] & {INDEX_BITS{head_grant[candidate]}});
      head_src1_bank = head_src1_bank | (candidate_src1_bank[candidate] & {8{head_grant[candidate]}});
      head_late = head_late | (late[candidate] & head_grant[candidate]);
      head_same = head_same | (same[candidate] & head_grant[candidate]);
      head_read_banks = head_read_banks | (banks[candidate] & {8{head_grant[candidate]}});
      head_read_rows = head_read_rows | (candidate_row[candidate] & {48{head_grant[candidate]}});
    end
  end

  // the arrival's grant selects last, since its lookup is the latest term of the cycle
  assign grant_send = arrival_grant ? candidate_send[ARRIVAL] : head_send;
  assign grant_dst_en = arrival_grant ? candidate_dst_en[ARRIVAL] : head_dst_en;
  assign grant_dst_index = arrival_grant ? candidate_dst_index[ARRIVAL] : head_dst_index;
  assign grant_thread = arrival_grant ? candidate_thread[ARRIVAL] : head_thread;
  assign grant_src0_en = arrival_grant ? candidate_src0_en[ARRIVAL] : head_src0_en;
  assign grant_src1_en = arrival_grant ? candidate_src1_en[ARRIVAL] : head_src1_en;
  assign grant_src0_index = arrival_grant ? candidate_src0_index[ARRIVAL] : head_src0_index;
  assign grant_src1_index = arrival_grant ? candidate_src1_index[ARRIVAL] : head_src1_index;
  assign grant_src1_bank = arrival_grant ? candidate_src1_bank[ARRIVAL] : head_src1_bank;
  assign grant_late = arrival_grant ? late[ARRIVAL] : head_late;
  assign grant_same = arrival_grant ? same[ARRIVAL] : head_same;
  assign read_banks = arrival_grant ? banks[ARRIVAL] : head_read_banks;
  assign read_rows = arrival_grant ? candidate_row[ARRIVAL] : head_read_rows;

  assign tag_pop = grant_send;

  // the destination is set one edge after its grant to keep the grant off the 512 set terms. a clear
  // at that edge comes from a writeback accepted with the grant, which would also have cleared an
  // immediate set, so the clear wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= grant_dst_en;
    end
  end

  always_ff @(posedge clk) begin
    set_index <= grant_dst_index;
  end

  always_comb begin
    set_mask = '0;
    set_mask[set_index] = set_valid;
    write_clear_mask = '0;
    write_clear_mask[write_clear_index] = write_clear_valid;
    return_clear_mask = '0;
    return_clear_mask[return_clear_index] = return_clear_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending | set_mask) & ~write_clear_mask & ~return_clear_mask;
    end
  end

  assign any_pending = (|pending) | set_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_valid <= 1'b0;
      send_grant <= 1'b0;
      send_grant_tag <= '0;
      send_grant_index <= '0;
    end else begin
      granted_valid <= any_grant;
      send_grant <= grant_send;
      send_grant_tag <= grant_send ? head_tag : '0;
      send_grant_index <= grant_send ? grant_dst_index : '0;
    end
  end

  always_ff @(posedge clk) begin
    granted_thread <= grant_thread;
    granted_src0_en <= grant_src0_en;
    granted_src1_en <= grant_src1_en;
    granted_src0_index <= grant_src0_index;
    granted_src1_index <= grant_src1_index;
    granted_src1_bank <= grant_src1_bank;
    granted_late <= grant_late;
    granted_same <= grant_same;
    granted_tag <= grant_send ? head_tag : '0;
  end

endmodule
