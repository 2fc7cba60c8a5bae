module mvc_vault
  import mvc_pkg::*;
#(
  parameter int READ_BUFFER_ENTRIES = 6
) (
  input  logic                         clk_v,
  input  logic                         clk_r,
  input  logic                         rst_v_n,
  input  logic                         rst_r_n,

  input  logic                         req_valid,
  input  logic [HEADER_WIDTH-1:0]      req_header,
  output logic                         req_ready,

  output logic                         pool_req_valid,
  output logic [POOL_INDEX_WIDTH-1:0]  pool_req_index,
  input  logic                         pool_req_ready,
  input  logic                         pool_data_valid,
  input  logic [BLOCK_WIDTH-1:0]       pool_data,

  output logic                         rsp_valid,
  output logic [RESPONSE_FLIT_WIDTH-1:0] rsp_flit,

  output logic [3:0]                   dfi_command,
  output logic [BANK_WIDTH-1:0]        dfi_bank,
  output logic [DFI_ADDRESS_WIDTH-1:0] dfi_address,
  output logic                         dfi_wrdata_en,
  output logic [BEAT_WIDTH-1:0]        dfi_wrdata,
  output logic                         dfi_rddata_en,
  input  logic                         dfi_rddata_valid,
  input  logic [BEAT_WIDTH-1:0]        dfi_rddata,

  input  logic                         ring_in_valid,
  input  logic [15:0]                  ring_in_data,
  output logic                         ring_out_valid,
  output logic [15:0]                  ring_out_data,

  input  logic                         ctl_sleep_request,
  output logic                         ctl_asleep,
  output logic                         ctl_empty,
  output logic                         ctl_clock_request,

  input  logic                         scan_en,
  input  logic [3:0]                   scan_in,
  output logic [3:0]                   scan_out
);

  localparam int MISS_ENTRIES = 6;
  localparam int RESPONSE_ENTRIES = 4;

  // lookup stage
  logic                           stage_read;
  logic                           stage_write;
  logic [ADDRESS_WIDTH-1:0]       stage_address;
  logic                           stage_hit;
  logic                           hit_valid;
  logic [TAG_WIDTH-1:0]           hit_tag;
  logic [READ_BUFFER_ENTRIES-1:0] hit_entry;
  logic [READ_BUFFER_ENTRIES-1:0] read_select;
  logic [BLOCK_WIDTH-1:0]         read_data;
  logic                           read_corrected;
  logic [READ_BUFFER_ENTRIES-1:0] lock;

  // scheduling
  logic [BANKS-1:0]               bank_ready;
  logic                           act_enable;
  logic                           act_valid;
  logic [3:0]                     act_index;
  logic [ROW_WIDTH-1:0]           act_row;
  logic [BANK_WIDTH-1:0]          act_bank;
  logic [COLUMN_WIDTH-1:0]        act_column;
  logic                           act_write;
  logic                           act_slot;
  logic [TAG_WIDTH-1:0]           act_tag;
  logic                           act_issue;
  logic                           column_head_valid;
  logic [3:0]                     column_head_index;
  logic                           link_valid;
  logic [3:0]                     link_index;
  logic [TAG_WIDTH-1:0]           link_tag;
  logic                           link_half;
  logic                           write_done;
  logic [3:0]                     write_done_index;
  logic                           write_start;
  logic                           write_start_slot;
  logic [$clog2(MISS_ENTRIES+1)-1:0] miss_free;
  logic                           miss_reserve;
  logic                           miss_reserve_link;
  logic [TAG_WIDTH-1:0]           miss_reserve_tag;
  logic [3:0]                     miss_reserve_index;
  logic [ADDRESS_WIDTH-1:0]       miss_reserve_address;
  logic                           response_room;
  logic                           response_reserve;
  logic                           response_waiting;
  logic                           response_push;
  logic [TAG_WIDTH-1:0]           response_tag;

  // pool fetch
  logic                           fetch_valid;
  logic [3:0]                     fetch_index;
  logic [POOL_INDEX_WIDTH-1:0]    fetch_pool_index;
  logic                           fetch_take;
  logic                           data_arrival;
  logic [3:0]                     data_arrival_index;
  logic                           data_arrival_slot;

  // fills
  logic                           fill_expected;
  logic [3:0]                     fill_entry;
  logic                           fill_link;
  logic [3:0]                     fill_link_entry;
  logic                           fill_advance;
  logic [ADDRESS_WIDTH-1:0]       fill_address;
  logic [3:0]                     drop_query_index;
  logic [1:0]                     drop_query;
  logic                           install_select;
  logic [ADDRESS_WIDTH-1:0]       install_address;
  logic                           install_write;
  logic                           install_half;
  logic [BLOCK_WIDTH/2-1:0]       install_data;
  logic                           install_commit;
  logic                           install_ok;
  logic                           install_corrected;
  logic                           miss_write;
  logic                           miss_partner;
  logic                           miss_corrected;
  logic                           miss_uncorrectable;
  logic                           fill_done;
  logic [3:0]                     fill_done_index;

  // registers
  logic                           timing_quiet;
  logic                           timing_pending;
  logic                           timing_applied;
  logic [5:0]                     t_rcd;
  logic [5:0]                     t_rp;
  logic [5:0]                     t_ras;
  logic [5:0]                     t_rc;
  logic [5:0]                     t_rrd;
  logic [5:0]                     t_faw;
  logic [5:0]                     t_rl;
  logic [5:0]                     t_wl;
  logic [5:0]                     t_wr;
  logic [5:0]                     t_rtp;
  logic [5:0]                     t_wtr;
  logic [9:0]                     t_rfc;
  logic [15:0]                    t_refi;
  logic [9:0]                     t_xs;
  logic                           count_clear;
  logic                           count_change;
  logic                           snapshot_current;
  logic                           restarting;
  logic                           dozing;
  logic [15:0]                    corrected_count;
  logic [15:0]                    uncorrectable_count;

  logic                           queue_idle;
  logic                           write_idle;
  logic                           formatter_idle;

  mvc_vault_request_queue u_queue (
    .clk                 (clk_v),
    .rst_n               (rst_v_n),
    .req_valid           (req_valid),
    .req_header          (req_header[HEADER_WIDTH-1:6]),
    .req_ready           (req_ready),
    .sleep_request       (ctl_sleep_request),
    .hold                (restarting | dozing | response_waiting),
    .stage_read          (stage_read),
    .stage_write         (stage_write),
    .stage_address       (stage_address),
    .stage_hit           (stage_hit),
    .hit_valid           (hit_valid),
    .hit_tag             (hit_tag),
    .bank_ready          (bank_ready),
    .act_enable          (act_enable),
    .act_valid           (act_valid),
    .act_index           (act_index),
    .act_row             (act_row),
    .act_bank            (act_bank),
    .act_column          (act_column),
    .act_write           (act_write),
    .act_slot            (act_slot),
    .act_tag             (act_tag),
    .act_issue           (act_issue),
    .column_head_valid   (column_head_valid),
    .column_head_index   (column_head_index),
    .link_valid          (link_valid),
    .link_index          (link_index),
    .link_tag            (link_tag),
    .link_half           (link_half),
    .link_take           (miss_reserve_link),
    .write_done          (write_done),
    .write_done_index    (write_done_index),
    .fill_done           (fill_done),
    .fill_done_index     (fill_done_index),
    .fill_link           (fill_link),
    .fill_link_index     (fill_link_entry),
    .address_query_index (miss_reserve_index),
    .address_query       (miss_reserve_address),
    .drop_query_index    (drop_query_index),
    .drop_query          (drop_query),
    .fetch_valid         (fetch_valid),
    .fetch_index         (fetch_index),
    .fetch_pool_index    (fetch_pool_index),
    .fetch_take          (fetch_take),
    .data_arrival        (data_arrival),
    .data_arrival_index  (data_arrival_index),
    .data_arrival_slot   (data_arrival_slot),
    .idle                (queue_idle)
  );

  mvc_vault_read_buffer #(
    .ENTRIES (READ_BUFFER_ENTRIES)
  ) u_read_buffer (
    .clk               (clk_v),
    .rst_n             (rst_v_n),
    .lookup_read       (stage_read),
    .lookup_write      (stage_write),
    .lookup_address    (stage_address),
    .lookup_hit        (stage_hit),
    .hit_entry         (hit_entry),
    .lock              (lock),
    .install_select    (install_select),
    .install_address   (install_address),
    .install_write     (install_write),
    .install_half      (install_half),
    .install_data      (install_data),
    .install_commit    (install_commit),
    .install_ok        (install_ok),
    .install_corrected (install_corrected),
    .read_select       (read_select),
    .read_data         (read_data),
    .read_corrected    (read_corrected)
  );

  mvc_vault_scheduler #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_scheduler (
    .clk                (clk_v),
    .rst_n              (rst_v_n),
    .t_rcd              (t_rcd),
    .t_rp               (t_rp),
    .t_ras              (t_ras),
    .t_rc               (t_rc),
    .t_rrd              (t_rrd),
    .t_faw              (t_faw),
    .t_rl               (t_rl),
    .t_wl               (t_wl),
    .t_wr               (t_wr),
    .t_rtp              (t_rtp),
    .t_wtr              (t_wtr),
    .t_rfc              (t_rfc),
    .t_refi             (t_refi),
    .t_xs               (t_xs),
    .timing_applied     (timing_applied),
    .timing_pending     (timing_pending),
    .timing_quiet       (timing_quiet),
    .bank_ready         (bank_ready),
    .act_enable         (act_enable),
    .act_valid          (act_valid),
    .act_index          (act_index),
    .act_row            (act_row),
    .act_bank           (act_bank),
    .act_column         (act_column),
    .act_write          (act_write),
    .act_slot           (act_slot),
    .act_tag            (act_tag),
    .act_issue          (act_issue),
    .column_head_valid  (column_head_valid),
    .column_head_index  (column_head_index),
    .link_valid         (link_valid),
    .write_done         (write_done),
    .write_done_index   (write_done_index),
    .write_start        (write_start),
    .write_start_slot   (write_start_slot),
    .miss_free          (miss_free),
    .miss_reserve       (miss_reserve),
    .miss_reserve_link  (miss_reserve_link),
    .miss_reserve_tag   (miss_reserve_tag),
    .miss_reserve_index (miss_reserve_index),
    .response_room      (response_room),
    .response_reserve   (response_reserve),
    .response_push      (response_push),
    .response_tag       (response_tag),
    .sleep_request      (ctl_sleep_request),
    .vault_empty        (ctl_empty),
    .snapshot_current   (snapshot_current),
    .asleep             (ctl_asleep),
    .restarting         (restarting),
    .dozing             (dozing),
    .dfi_command        (dfi_command),
    .dfi_bank           (dfi_bank),
    .dfi_address        (dfi_address),
    .dfi_rddata_en      (dfi_rddata_en)
  );

  mvc_vault_write_path u_write_path (
    .clk                (clk_v),
    .rst_n              (rst_v_n),
    .fetch_valid        (fetch_valid),
    .fetch_index        (fetch_index),
    .fetch_pool_index   (fetch_pool_index),
    .fetch_take         (fetch_take),
    .pool_req_valid     (pool_req_valid),
    .pool_req_index     (pool_req_index),
    .pool_req_ready     (pool_req_ready),
    .pool_data_valid    (pool_data_valid),
    .pool_data          (pool_data),
    .data_arrival       (data_arrival),
    .data_arrival_index (data_arrival_index),
    .data_arrival_slot  (data_arrival_slot),
    .write_start        (write_start),
    .write_start_slot   (write_start_slot),
    .dfi_wrdata_en      (dfi_wrdata_en),
    .dfi_wrdata         (dfi_wrdata),
    .idle               (write_idle)
  );

  mvc_vault_read_path u_read_path (
    .clk                 (clk_v),
    .rst_n               (rst_v_n),
    .dfi_rddata_valid    (dfi_rddata_valid),
    .dfi_rddata          (dfi_rddata),
    .fill_expected       (fill_expected),
    .fill_entry          (fill_entry),
    .fill_advance        (fill_advance),
    .fill_address        (fill_address),
    .drop_query_index    (drop_query_index),
    .drop_query          (drop_query),
    .install_select      (install_select),
    .install_address     (install_address),
    .install_write       (install_write),
    .install_half        (install_half),
    .install_data        (install_data),
    .install_commit      (install_commit),
    .install_ok          (install_ok),
    .install_corrected   (install_corrected),
    .miss_write          (miss_write),
    .miss_partner        (miss_partner),
    .miss_corrected      (miss_corrected),
    .miss_uncorrectable  (miss_uncorrectable),
    .fill_done           (fill_done),
    .fill_done_index     (fill_done_index),
    .count_clear         (count_clear),
    .count_change        (count_change),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count)
  );

  mvc_vault_formatter #(
    .ENTRIES          (READ_BUFFER_ENTRIES),
    .MISS_ENTRIES     (MISS_ENTRIES),
    .RESPONSE_ENTRIES (RESPONSE_ENTRIES)
  ) u_formatter (
    .clk                  (clk_v),
    .rst_n                (rst_v_n),
    .hit_valid            (hit_valid),
    .hit_tag              (hit_tag),
    .hit_entry            (hit_entry),
    .read_select          (read_select),
    .read_data            (read_data),
    .read_corrected       (read_corrected),
    .lock                 (lock),
    .stage_read           (stage_read),
    .miss_reserve         (miss_reserve),
    .miss_reserve_tag     (miss_reserve_tag),
    .miss_reserve_index   (miss_reserve_index),
    .miss_reserve_address (miss_reserve_address),
    .miss_reserve_link    (miss_reserve_link),
    .miss_link_tag        (link_tag),
    .miss_link_index      (link_index),
    .miss_link_half       (link_half),
    .miss_free            (miss_free),
    .miss_write           (miss_write),
    .miss_half            (install_half),
    .miss_partner         (miss_partner),
    .miss_data            (install_data),
    .miss_corrected       (miss_corrected),
    .miss_uncorrectable   (miss_uncorrectable),
    .fill_advance         (fill_advance),
    .fill_expected        (fill_expected),
    .fill_entry           (fill_entry),
    .fill_address         (fill_address),
    .fill_link            (fill_link),
    .fill_link_entry      (fill_link_entry),
    .response_reserve     (response_reserve),
    .response_push        (response_push),
    .response_tag         (response_tag),
    .response_room        (response_room),
    .response_waiting     (response_waiting),
    .rsp_valid            (rsp_valid),
    .rsp_flit             (rsp_flit),
    .idle                 (formatter_idle)
  );

  mvc_vault_ring_node u_ring_node (
    .clk_r               (clk_r),
    .rst_r_n             (rst_r_n),
    .clk_v               (clk_v),
    .rst_v_n             (rst_v_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .ctl_clock_request   (ctl_clock_request),
    .timing_quiet        (timing_quiet),
    .timing_pending      (timing_pending),
    .timing_applied      (timing_applied),
    .t_rcd               (t_rcd),
    .t_rp                (t_rp),
    .t_ras               (t_ras),
    .t_rc                (t_rc),
    .t_rrd               (t_rrd),
    .t_faw               (t_faw),
    .t_rl                (t_rl),
    .t_wl                (t_wl),
    .t_wr                (t_wr),
    .t_rtp               (t_rtp),
    .t_wtr               (t_wtr),
    .t_rfc               (t_rfc),
    .t_refi              (t_refi),
    .t_xs                (t_xs),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .count_change        (count_change),
    .count_clear         (count_clear),
    .snapshot_current    (snapshot_current)
  );

  // empty falls in the cycle after an accept
  always_ff @(posedge clk_v) begin
    if (!rst_v_n) begin
      ctl_empty <= 1'b0;
    end else begin
      ctl_empty <= ~(req_valid & req_ready) & queue_idle & write_idle & formatter_idle;
    end
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{scan_en, scan_in, req_header[5:0]};
  // verilator lint_on UNUSEDSIGNAL

endmodule
