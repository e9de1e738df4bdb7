module grf_partition
  import grf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  issue_valid,
  output logic [3:0]            issue_ready,
  input  logic [1:0]            issue_thread,
  input  logic [REG_BITS-1:0]   issue_src0,
  input  logic [REG_BITS-1:0]   issue_src1,
  input  logic [REG_BITS-1:0]   issue_dst,
  input  logic                  issue_src0_en,
  input  logic                  issue_src1_en,
  input  logic                  issue_dst_en,
  input  logic                  issue_send,

  input  logic                  wb_valid,
  output logic                  wb_ready,
  input  logic [1:0]            wb_thread,
  input  logic [REG_BITS-1:0]   wb_reg,
  input  logic [DATA_BITS-1:0]  wb_data,

  output logic                  operand_valid,
  output logic [1:0]            operand_thread,
  output logic [DATA_BITS-1:0]  operand_a,
  output logic [DATA_BITS-1:0]  operand_b,
  output logic [TAG_BITS-1:0]   operand_tag,

  input  logic                  ret_valid,
  input  logic [INDEX_BITS-1:0] ret_index,
  input  logic [DATA_BITS-1:0]  ret_data,
  output logic                  ret_credit,

  input  logic [TAG_BITS-1:0]   send_tag,
  input  logic                  send_tag_valid,
  output logic                  send_grant,
  output logic [TAG_BITS-1:0]   send_grant_tag,
  output logic [INDEX_BITS-1:0] send_grant_index,

  input  logic                  mode_large,
  input  logic                  issue_hold,
  output logic                  hold_idle,

  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  logic                             local_rst_n;
  logic                             hold;
  logic                             large_mode;
  logic                             queue_busy;
  logic [4:0]                       candidate_valid;
  logic [4:0][1:0]                  candidate_thread;
  logic [4:0][4:0]                  candidate_older;
  logic [4:0][INDEX_BITS-1:0]       candidate_src0_index;
  logic [4:0][INDEX_BITS-1:0]       candidate_src1_index;
  logic [4:0][INDEX_BITS-1:0]       candidate_dst_index;
  logic [4:0]                       candidate_src0_en;
  logic [4:0]                       candidate_src1_en;
  logic [4:0]                       candidate_dst_en;
  logic [4:0]                       candidate_send;
  logic [4:0][7:0]                  candidate_src0_bank;
  logic [4:0][7:0]                  candidate_src1_bank;
  logic [3:0][2:0]                  head_pending;
  logic [3:0][7:0]                  arrival_src0_select;
  logic [3:0][7:0]                  arrival_src1_select;
  logic [3:0][7:0]                  arrival_dst_select;
  logic [2:0]                       arrival_pending;
  logic                             set_valid;
  logic [INDEX_BITS-1:0]            set_index;
  logic                             tag_available;
  logic                             tag_pop;
  logic [TAG_BITS-1:0]              head_tag;
  logic [4:0]                       grant;
  logic [3:0]                       write_reserved;
  logic [5:0]                       return_reserved;
  logic [7:0]                       late_banks;
  logic                             any_pending;
  logic                             drain;
  logic [7:0]                       read_banks;
  logic [7:0][5:0]                  read_rows;
  logic [3:0][7:0]                  write_entry_bank;
  logic [5:0][7:0]                  return_entry_bank;
  logic                             granted_valid;
  logic [1:0]                       granted_thread;
  logic                             granted_src0_en;
  logic                             granted_src1_en;
  logic [INDEX_BITS-1:0]            granted_src0_index;
  logic [INDEX_BITS-1:0]            granted_src1_index;
  logic                             granted_late;
  logic                             granted_same;
  logic [TAG_BITS-1:0]              granted_tag;
  logic [3:0]                       write_valid;
  logic [3:0]                       write_next;
  logic [INDEX_BITS-1:0]            write_incoming;
  logic [3:0][INDEX_BITS-1:0]       write_entry_index;
  logic [3:0][3:0]                  write_older;
  logic [3:0]                       write_select;
  logic [3:0]                       write_active;
  logic [7:0]                       write_banks;
  logic [5:0]                       write_row;
  logic [1:0][DATA_BITS-1:0]        write_data;
  logic                             write_drain_request;
  logic                             write_full_on_arrival;
  logic                             write_accept;
  logic                             write_clear_valid;
  logic [INDEX_BITS-1:0]            write_clear_index;
  logic [5:0]                       return_valid;
  logic [5:0]                       return_next;
  logic [5:0][INDEX_BITS-1:0]       return_entry_index;
  logic [5:0][5:0]                  return_older;
  logic [5:0]                       return_select;
  logic [5:0]                       return_active;
  logic [7:0]                       return_banks;
  logic [5:0]                       return_row;
  logic [1:0][DATA_BITS-1:0]        return_data;
  logic                             return_drain_request;
  logic                             return_clear_valid;
  logic [INDEX_BITS-1:0]            return_clear_index;
  logic [1:0]                       bypass_hit;
  logic [1:0][DATA_BITS-1:0]        bypass_data;
  logic [7:0][DATA_BITS-1:0]        read_data;
  logic                             read_busy;
  logic                             empty;

  // the port reset is registered once for its fanout. the ready outputs are plain registers and the
  // top gates them with its synchronized reset, so they fall in the cycle in which reset asserts.
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  grf_hold_control u_hold_control (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .issue_hold  (issue_hold),
    .mode_large  (mode_large),
    .issue_ready (issue_ready),
    .empty       (empty),
    .hold        (hold),
    .large_mode  (large_mode),
    .hold_idle   (hold_idle)
  );

  // an entry in its write cycle already holds its bank and row, so it does not hold off a mode change
  assign empty = !queue_busy & !granted_valid & !read_busy & !(|(write_valid & ~write_active)) & !(|(return_valid & ~return_active)) & !any_pending;

  // bank of every buffer entry, for the check stage's compare with the arbiter's choice
  for (genvar entry = 0; entry < 4; entry++) begin : g_write_entry_bank
    assign write_entry_bank[entry] = 8'd1 << write_entry_index[entry][2:0];
  end

  for (genvar entry = 0; entry < 6; entry++) begin : g_return_entry_bank
    assign return_entry_bank[entry] = 8'd1 << return_entry_index[entry][2:0];
  end

  grf_issue_queue u_issue_queue (
    .clk                   (clk),
    .rst_n                 (local_rst_n),
    .mode_large            (large_mode),
    .hold                  (hold),
    .issue_valid           (issue_valid),
    .issue_ready           (issue_ready),
    .issue_thread          (issue_thread),
    .issue_src0            (issue_src0),
    .issue_src1            (issue_src1),
    .issue_dst             (issue_dst),
    .issue_src0_en         (issue_src0_en),
    .issue_src1_en         (issue_src1_en),
    .issue_dst_en          (issue_dst_en),
    .issue_send            (issue_send),
    .grant                 (grant),
    .set_valid             (set_valid),
    .set_index             (set_index),
    .write_clear_valid     (write_clear_valid),
    .write_clear_index     (write_clear_index),
    .return_clear_valid    (return_clear_valid),
    .return_clear_index    (return_clear_index),
    .arrival_pending       (arrival_pending),
    .busy                  (queue_busy),
    .candidate_valid       (candidate_valid),
    .candidate_thread      (candidate_thread),
    .candidate_older       (candidate_older),
    .candidate_src0_index  (candidate_src0_index),
    .candidate_src1_index  (candidate_src1_index),
    .candidate_dst_index   (candidate_dst_index),
    .candidate_src0_en     (candidate_src0_en),
    .candidate_src1_en     (candidate_src1_en),
    .candidate_dst_en      (candidate_dst_en),
    .candidate_send        (candidate_send),
    .candidate_src0_bank   (candidate_src0_bank),
    .candidate_src1_bank   (candidate_src1_bank),
    .head_pending          (head_pending),
    .arrival_src0_select   (arrival_src0_select),
    .arrival_src1_select   (arrival_src1_select),
    .arrival_dst_select    (arrival_dst_select)
  );

  grf_send_tag_queue u_send_tag_queue (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .send_tag_valid (send_tag_valid),
    .send_tag       (send_tag),
    .pop            (tag_pop),
    .available      (tag_available),
    .head_tag       (head_tag)
  );

  grf_check_stage u_check_stage (
    .clk                   (clk),
    .rst_n                 (local_rst_n),
    .candidate_valid       (candidate_valid),
    .candidate_thread      (candidate_thread),
    .candidate_older       (candidate_older),
    .candidate_src0_index  (candidate_src0_index),
    .candidate_src1_index  (candidate_src1_index),
    .candidate_dst_index   (candidate_dst_index),
    .candidate_src0_en     (candidate_src0_en),
    .candidate_src1_en     (candidate_src1_en),
    .candidate_dst_en      (candidate_dst_en),
    .candidate_send        (candidate_send),
    .candidate_src0_bank   (candidate_src0_bank),
    .candidate_src1_bank   (candidate_src1_bank),
    .head_pending          (head_pending),
    .arrival_src0_select   (arrival_src0_select),
    .arrival_src1_select   (arrival_src1_select),
    .arrival_dst_select    (arrival_dst_select),
    .tag_available         (tag_available),
    .head_tag              (head_tag),
    .drain                 (drain),
    .write_select          (write_select),
    .write_bank            (write_entry_bank),
    .return_select         (return_select),
    .return_bank           (return_entry_bank),
    .write_clear_valid     (write_clear_valid),
    .write_clear_index     (write_clear_index),
    .return_clear_valid    (return_clear_valid),
    .return_clear_index    (return_clear_index),
    .grant                 (grant),
    .arrival_pending       (arrival_pending),
    .set_valid             (set_valid),
    .set_index             (set_index),
    .tag_pop               (tag_pop),
    .write_reserved        (write_reserved),
    .return_reserved       (return_reserved),
    .late_banks            (late_banks),
    .any_pending           (any_pending),
    .read_banks            (read_banks),
    .read_rows             (read_rows),
    .granted_valid         (granted_valid),
    .granted_thread        (granted_thread),
    .granted_src0_en       (granted_src0_en),
    .granted_src1_en       (granted_src1_en),
    .granted_src0_index    (granted_src0_index),
    .granted_src1_index    (granted_src1_index),
    .granted_late          (granted_late),
    .granted_same          (granted_same),
    .granted_tag           (granted_tag),
    .send_grant            (send_grant),
    .send_grant_tag        (send_grant_tag),
    .send_grant_index      (send_grant_index)
  );

  grf_write_buffer u_write_buffer (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .scan_en         (scan_en),
    .mode_large      (large_mode),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_thread       (wb_thread),
    .wb_reg          (wb_reg),
    .wb_data         (wb_data),
    .entry_valid     (write_valid),
    .next_slot       (write_next),
    .incoming_index  (write_incoming),
    .entry_index     (write_entry_index),
    .entry_older     (write_older),
    .write_select    (write_select),
    .write_active    (write_active),
    .write_banks     (write_banks),
    .write_row       (write_row),
    .write_data      (write_data),
    .drain_request   (write_drain_request),
    .full_on_arrival (write_full_on_arrival),
    .accept          (write_accept),
    .clear_valid     (write_clear_valid),
    .clear_index     (write_clear_index),
    .read_en         ({granted_valid & granted_src1_en, granted_valid & granted_src0_en}),
    .read_index      ({granted_src1_index, granted_src0_index}),
    .bypass_hit      (bypass_hit),
    .bypass_data     (bypass_data)
  );

  grf_return_buffer u_return_buffer (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .ret_valid     (ret_valid),
    .ret_index     (ret_index),
    .ret_data      (ret_data),
    .ret_credit    (ret_credit),
    .entry_valid   (return_valid),
    .next_slot     (return_next),
    .entry_index   (return_entry_index),
    .entry_older   (return_older),
    .write_select  (return_select),
    .write_active  (return_active),
    .write_banks   (return_banks),
    .write_row     (return_row),
    .write_data    (return_data),
    .drain_request (return_drain_request),
    .clear_valid   (return_clear_valid),
    .clear_index   (return_clear_index)
  );

  grf_write_arbiter u_write_arbiter (
    .clk                   (clk),
    .rst_n                 (local_rst_n),
    .write_reserved        (write_reserved),
    .return_reserved       (return_reserved),
    .late_banks            (late_banks),
    .write_valid           (write_valid),
    .write_next            (write_next),
    .write_incoming        (write_incoming),
    .write_index           (write_entry_index),
    .write_older           (write_older),
    .write_drain_request   (write_drain_request),
    .write_full_on_arrival (write_full_on_arrival),
    .write_accept          (write_accept),
    .write_select          (write_select),
    .write_active          (write_active),
    .return_valid          (return_valid),
    .return_next           (return_next),
    .return_incoming       (ret_index),
    .return_index          (return_entry_index),
    .return_older          (return_older),
    .return_drain_request  (return_drain_request),
    .return_select         (return_select),
    .return_active         (return_active),
    .drain                 (drain)
  );

  grf_bank_array u_bank_array (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .read_banks     (read_banks),
    .read_rows      (read_rows),
    .late_banks     (late_banks),
    .late_row       (granted_src1_index[INDEX_BITS-1:3]),
    .write_banks    (write_banks),
    .write_row      (write_row),
    .write_data     (write_data),
    .return_banks   (return_banks),
    .return_row     (return_row),
    .return_data    (return_data),
    .read_data      (read_data)
  );

  grf_read_crossbar u_read_crossbar (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .read_data         (read_data),
    .granted_valid     (granted_valid),
    .granted_thread    (granted_thread),
    .granted_src0_en   (granted_src0_en),
    .granted_src1_en   (granted_src1_en),
    .granted_src0_bank (granted_src0_index[2:0]),
    .granted_src1_bank (granted_src1_index[2:0]),
    .granted_late      (granted_late),
    .granted_same      (granted_same),
    .granted_tag       (granted_tag),
    .bypass_hit        (bypass_hit),
    .bypass_data       (bypass_data),
    .busy              (read_busy),
    .operand_valid     (operand_valid),
    .operand_thread    (operand_thread),
    .operand_a         (operand_a),
    .operand_b         (operand_b),
    .operand_tag       (operand_tag)
  );

endmodule
