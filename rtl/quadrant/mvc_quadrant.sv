module mvc_quadrant
  import mvc_pkg::*;
(
  input  logic         clk_v,
  input  logic         clk_q,
  input  logic         clk_r,
  input  logic         rst_v_n,
  input  logic         rst_q_n,
  input  logic         rst_r_n,

  // link request port
  input  logic         link_req_valid,
  input  logic [255:0] link_req_flit,
  output logic         link_req_ready,

  // link response port
  output logic [1:0]   link_rsp_valid,
  output logic [127:0] link_rsp_flit0,
  output logic [127:0] link_rsp_flit1,
  input  logic [1:0]   link_rsp_credit,

  // vault 0 phy
  output logic [3:0]   dfi0_command,
  output logic [3:0]   dfi0_bank,
  output logic [12:0]  dfi0_address,
  output logic         dfi0_wrdata_en,
  output logic [143:0] dfi0_wrdata,
  output logic         dfi0_rddata_en,
  input  logic         dfi0_rddata_valid,
  input  logic [143:0] dfi0_rddata,

  // vault 1 phy
  output logic [3:0]   dfi1_command,
  output logic [3:0]   dfi1_bank,
  output logic [12:0]  dfi1_address,
  output logic         dfi1_wrdata_en,
  output logic [143:0] dfi1_wrdata,
  output logic         dfi1_rddata_en,
  input  logic         dfi1_rddata_valid,
  input  logic [143:0] dfi1_rddata,

  // vault 2 phy
  output logic [3:0]   dfi2_command,
  output logic [3:0]   dfi2_bank,
  output logic [12:0]  dfi2_address,
  output logic         dfi2_wrdata_en,
  output logic [143:0] dfi2_wrdata,
  output logic         dfi2_rddata_en,
  input  logic         dfi2_rddata_valid,
  input  logic [143:0] dfi2_rddata,

  // vault 3 phy
  output logic [3:0]   dfi3_command,
  output logic [3:0]   dfi3_bank,
  output logic [12:0]  dfi3_address,
  output logic         dfi3_wrdata_en,
  output logic [143:0] dfi3_wrdata,
  output logic         dfi3_rddata_en,
  input  logic         dfi3_rddata_valid,
  input  logic [143:0] dfi3_rddata,

  // vault 4 phy
  output logic [3:0]   dfi4_command,
  output logic [3:0]   dfi4_bank,
  output logic [12:0]  dfi4_address,
  output logic         dfi4_wrdata_en,
  output logic [143:0] dfi4_wrdata,
  output logic         dfi4_rddata_en,
  input  logic         dfi4_rddata_valid,
  input  logic [143:0] dfi4_rddata,

  // vault 5 phy
  output logic [3:0]   dfi5_command,
  output logic [3:0]   dfi5_bank,
  output logic [12:0]  dfi5_address,
  output logic         dfi5_wrdata_en,
  output logic [143:0] dfi5_wrdata,
  output logic         dfi5_rddata_en,
  input  logic         dfi5_rddata_valid,
  input  logic [143:0] dfi5_rddata,

  // vault 6 phy
  output logic [3:0]   dfi6_command,
  output logic [3:0]   dfi6_bank,
  output logic [12:0]  dfi6_address,
  output logic         dfi6_wrdata_en,
  output logic [143:0] dfi6_wrdata,
  output logic         dfi6_rddata_en,
  input  logic         dfi6_rddata_valid,
  input  logic [143:0] dfi6_rddata,

  // vault 7 phy
  output logic [3:0]   dfi7_command,
  output logic [3:0]   dfi7_bank,
  output logic [12:0]  dfi7_address,
  output logic         dfi7_wrdata_en,
  output logic [143:0] dfi7_wrdata,
  output logic         dfi7_rddata_en,
  input  logic         dfi7_rddata_valid,
  input  logic [143:0] dfi7_rddata,

  // register ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int CANDIDATE_FLITS = 6;

  logic                                       rst_v_sync_n;
  logic                                       rst_q_sync_n;
  logic                                       rst_r_sync_n;

  logic                                       request_valid;
  logic [REQUEST_FLIT_WIDTH-1:0]              request_flit;
  logic                                       request_pop;
  logic                                       admission_enabled;

  logic [VAULTS-1:0]                          header_push;
  logic [HEADER_WIDTH-1:0]                    header_push_data;
  logic [VAULTS-1:0]                          sleep_request;
  logic [VAULTS-1:0][2:0]                     candidate_release;
  logic [VAULTS-1:0]                          fill_valid;
  logic [VAULTS-1:0][RESPONSE_FLIT_WIDTH-1:0] fill_flit;
  logic [VAULTS-1:0]                          fill_flush;
  logic [VAULTS-1:0]                          staging_pop;
  logic [VAULTS-1:0]                          header_pop;
  logic [VAULTS-1:0]                          column_running;
  logic [VAULTS-1:0]                          column_asleep;
  logic [VAULTS-1:0]                          pool_offer;
  logic [VAULTS-1:0]                          pool_want;
  logic [VAULTS-1:0]                          pool_request_valid;
  logic [VAULTS-1:0][POOL_INDEX_WIDTH-1:0]    pool_request_index;
  logic [VAULTS-1:0]                          vault_awake;
  logic [VAULTS-1:0]                          vault_clk;

  logic [VAULTS-1:0]                          req_valid;
  logic [VAULTS-1:0][HEADER_WIDTH-1:0]        req_header;
  logic [VAULTS-1:0]                          req_ready;
  logic [VAULTS-1:0]                          pool_req_valid;
  logic [VAULTS-1:0][POOL_INDEX_WIDTH-1:0]    pool_req_index;
  logic [VAULTS-1:0]                          pool_req_ready;
  logic [VAULTS-1:0]                          pool_data_valid;
  logic [VAULTS-1:0]                          rsp_valid;
  logic [VAULTS-1:0][RESPONSE_FLIT_WIDTH-1:0] rsp_flit;
  logic [VAULTS-1:0]                          ctl_sleep_request;
  logic [VAULTS-1:0]                          ctl_asleep;
  logic [VAULTS-1:0]                          ctl_empty;
  logic [VAULTS-1:0]                          ctl_clock_request;
  logic [VAULTS:0]                            ring_valid;
  logic [VAULTS:0][15:0]                      ring_data;

  logic [BLOCK_WIDTH-1:0]                     pool_data;
  logic                                       pool_running;
  logic                                       pool_flush_start;
  logic                                       free_valid;
  logic [POOL_INDEX_WIDTH-1:0]                free_index;
  logic                                       pool_write_valid;
  logic [POOL_INDEX_WIDTH-1:0]                pool_write_index;
  logic [BLOCK_WIDTH-1:0]                     pool_write_data;

  logic [VAULTS-1:0]                          response_complete;
  logic [VAULTS-1:0]                          candidate_empty;
  logic [1:0]                                 release_valid;
  logic [1:0][TAG_WIDTH-1:0]                  release_tag;
  logic                                       error_push;
  logic [TAG_WIDTH-1:0]                       error_tag;
  logic [1:0]                                 error_kind;
  logic [4:0]                                 error_tail;
  logic                                       error_full;
  logic [VAULTS-1:0]                          vault_enable;
  logic [VAULTS-1:0]                          vault_command_high;

  assign scan_out = '0;

  // DFI command bit 3
  // Commands 8 to 15 are never issued, so the top bit is tied here. Taken from the vault, it would leave a port that
  // no timing arc reaches, since the vault's timing view has none for a constant pin.
  assign dfi0_command[3] = 1'b0;
  assign dfi1_command[3] = 1'b0;
  assign dfi2_command[3] = 1'b0;
  assign dfi3_command[3] = 1'b0;
  assign dfi4_command[3] = 1'b0;
  assign dfi5_command[3] = 1'b0;
  assign dfi6_command[3] = 1'b0;
  assign dfi7_command[3] = 1'b0;

  // resets
  mvc_clocking u_clocking (
    .clk_v        (clk_v),
    .clk_q        (clk_q),
    .clk_r        (clk_r),
    .rst_v_n      (rst_v_n),
    .rst_q_n      (rst_q_n),
    .rst_r_n      (rst_r_n),
    .rst_v_sync_n (rst_v_sync_n),
    .rst_q_sync_n (rst_q_sync_n),
    .rst_r_sync_n (rst_r_sync_n)
  );

  // centre
  mvc_link_port u_link_port (
    .clk            (clk_q),
    .rst_n          (rst_q_sync_n),
    .enable         (admission_enabled),
    .link_req_valid (link_req_valid),
    .link_req_flit  (link_req_flit),
    .link_req_ready (link_req_ready),
    .request_valid  (request_valid),
    .request_flit   (request_flit),
    .request_pop    (request_pop)
  );

  mvc_distributor u_distributor (
    .clk               (clk_q),
    .rst_n             (rst_q_sync_n),
    .request_valid     (request_valid),
    .request_flit      (request_flit),
    .request_pop       (request_pop),
    .admission_enabled (admission_enabled),
    .column_running    (column_running),
    .header_pop        (header_pop),
    .staging_pop       (staging_pop),
    .vault_asleep      (column_asleep),
    .header_push       (header_push),
    .header_push_data  (header_push_data),
    .sleep_request     (sleep_request),
    .pool_running      (pool_running),
    .pool_flush_start  (pool_flush_start),
    .free_valid        (free_valid),
    .free_index        (free_index),
    .pool_write_valid  (pool_write_valid),
    .pool_write_index  (pool_write_index),
    .pool_write_data   (pool_write_data),
    .response_complete (response_complete),
    .candidate_empty   (candidate_empty),
    .release_valid     (release_valid),
    .release_tag       (release_tag),
    .error_full        (error_full),
    .error_push        (error_push),
    .error_tag         (error_tag),
    .error_kind        (error_kind),
    .error_tail        (error_tail),
    .vault_enable      (vault_enable)
  );

  mvc_write_pool u_pool (
    .clk_q              (clk_q),
    .rst_q_n            (rst_q_sync_n),
    .clk_v              (clk_v),
    .rst_v_n            (rst_v_sync_n),
    .write_valid        (pool_write_valid),
    .write_index        (pool_write_index),
    .write_data         (pool_write_data),
    .pool_want          (pool_want),
    .pool_request_valid (pool_request_valid),
    .pool_request_index (pool_request_index),
    .pool_offer         (pool_offer),
    .pool_data          (pool_data),
    .flush_start        (pool_flush_start),
    .running            (pool_running),
    .free_valid         (free_valid),
    .free_index         (free_index)
  );

  mvc_packer #(
    .CANDIDATE_FLITS (CANDIDATE_FLITS)
  ) u_packer (
    .clk               (clk_q),
    .rst_n             (rst_q_sync_n),
    .fill_valid        (fill_valid),
    .fill_flit         (fill_flit),
    .fill_flush        (fill_flush),
    .candidate_release (candidate_release),
    .response_complete (response_complete),
    .candidate_empty   (candidate_empty),
    .error_push        (error_push),
    .error_tag         (error_tag),
    .error_kind        (error_kind),
    .error_tail        (error_tail),
    .error_full        (error_full),
    .release_valid     (release_valid),
    .release_tag       (release_tag),
    .link_rsp_valid    (link_rsp_valid),
    .link_rsp_flit0    (link_rsp_flit0),
    .link_rsp_flit1    (link_rsp_flit1),
    .link_rsp_credit   (link_rsp_credit)
  );

  // register ring, quadrant node first and then the vaults in index order
  mvc_quadrant_ring u_ring_node (
    .clk_r             (clk_r),
    .rst_r_n           (rst_r_sync_n),
    .clk_q             (clk_q),
    .rst_q_n           (rst_q_sync_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_valid[0]),
    .ring_out_data     (ring_data[0]),
    .vault_enable      (vault_enable),
    .vault_awake       (vault_awake),
    .admission_enabled (admission_enabled),
    .error_pulse       (error_push)
  );

  assign ring_out_valid = ring_valid[VAULTS];
  assign ring_out_data = ring_data[VAULTS];

  // vault column 0
  mvc_column #(
    .CANDIDATE_FLITS (CANDIDATE_FLITS)
  ) u_column0 (
    .clk_v              (clk_v),
    .clk_q              (clk_q),
    .rst_v_n            (rst_v_sync_n),
    .rst_q_n            (rst_q_sync_n),
    .scan_en            (scan_en),
    .vault_clk          (vault_clk[0]),
    .header_push        (header_push[0]),
    .header_push_data   (header_push_data),
    .candidate_release  (candidate_release[0]),
    .sleep_request      (sleep_request[0]),
    .fill_valid         (fill_valid[0]),
    .fill_flit          (fill_flit[0]),
    .fill_flush         (fill_flush[0]),
    .staging_pop        (staging_pop[0]),
    .header_pop         (header_pop[0]),
    .column_running     (column_running[0]),
    .column_asleep      (column_asleep[0]),
    .pool_offer         (pool_offer[0]),
    .pool_want          (pool_want[0]),
    .pool_request_valid (pool_request_valid[0]),
    .pool_request_index (pool_request_index[0]),
    .awake              (vault_awake[0]),
    .req_valid          (req_valid[0]),
    .req_header         (req_header[0]),
    .req_ready          (req_ready[0]),
    .pool_req_valid     (pool_req_valid[0]),
    .pool_req_index     (pool_req_index[0]),
    .pool_req_ready     (pool_req_ready[0]),
    .pool_data_valid    (pool_data_valid[0]),
    .rsp_valid          (rsp_valid[0]),
    .rsp_flit           (rsp_flit[0]),
    .ctl_sleep_request  (ctl_sleep_request[0]),
    .ctl_asleep         (ctl_asleep[0]),
    .ctl_empty          (ctl_empty[0]),
    .ctl_clock_request  (ctl_clock_request[0])
  );

  mvc_vault u_vault0 (
    .clk_v             (vault_clk[0]),
    .clk_r             (clk_r),
    .rst_v_n           (rst_v_sync_n),
    .rst_r_n           (rst_r_sync_n),
    .req_valid         (req_valid[0]),
    .req_header        (req_header[0]),
    .req_ready         (req_ready[0]),
    .pool_req_valid    (pool_req_valid[0]),
    .pool_req_index    (pool_req_index[0]),
    .pool_req_ready    (pool_req_ready[0]),
    .pool_data_valid   (pool_data_valid[0]),
    .pool_data         (pool_data),
    .rsp_valid         (rsp_valid[0]),
    .rsp_flit          (rsp_flit[0]),
    .dfi_command       ({vault_command_high[0], dfi0_command[2:0]}),
    .dfi_bank          (dfi0_bank),
    .dfi_address       (dfi0_address),
    .dfi_wrdata_en     (dfi0_wrdata_en),
    .dfi_wrdata        (dfi0_wrdata),
    .dfi_rddata_en     (dfi0_rddata_en),
    .dfi_rddata_valid  (dfi0_rddata_valid),
    .dfi_rddata        (dfi0_rddata),
    .ring_in_valid     (ring_valid[0]),
    .ring_in_data      (ring_data[0]),
    .ring_out_valid    (ring_valid[1]),
    .ring_out_data     (ring_data[1]),
    .ctl_sleep_request (ctl_sleep_request[0]),
    .ctl_asleep        (ctl_asleep[0]),
    .ctl_empty         (ctl_empty[0]),
    .ctl_clock_request (ctl_clock_request[0]),
    .scan_en           (scan_en),
    .scan_in           (4'b0),
    .scan_out          ()
  );

  // vault column 1
  mvc_column #(
    .CANDIDATE_FLITS (CANDIDATE_FLITS)
  ) u_column1 (
    .clk_v              (clk_v),
    .clk_q              (clk_q),
    .rst_v_n            (rst_v_sync_n),
    .rst_q_n            (rst_q_sync_n),
    .scan_en            (scan_en),
    .vault_clk          (vault_clk[1]),
    .header_push        (header_push[1]),
    .header_push_data   (header_push_data),
    .candidate_release  (candidate_release[1]),
    .sleep_request      (sleep_request[1]),
    .fill_valid         (fill_valid[1]),
    .fill_flit          (fill_flit[1]),
    .fill_flush         (fill_flush[1]),
    .staging_pop        (staging_pop[1]),
    .header_pop         (header_pop[1]),
    .column_running     (column_running[1]),
    .column_asleep      (column_asleep[1]),
    .pool_offer         (pool_offer[1]),
    .pool_want          (pool_want[1]),
    .pool_request_valid (pool_request_valid[1]),
    .pool_request_index (pool_request_index[1]),
    .awake              (vault_awake[1]),
    .req_valid          (req_valid[1]),
    .req_header         (req_header[1]),
    .req_ready          (req_ready[1]),
    .pool_req_valid     (pool_req_valid[1]),
    .pool_req_index     (pool_req_index[1]),
    .pool_req_ready     (pool_req_ready[1]),
    .pool_data_valid    (pool_data_valid[1]),
    .rsp_valid          (rsp_valid[1]),
    .rsp_flit           (rsp_flit[1]),
    .ctl_sleep_request  (ctl_sleep_request[1]),
    .ctl_asleep         (ctl_asleep[1]),
    .ctl_empty          (ctl_empty[1]),
    .ctl_clock_request  (ctl_clock_request[1])
  );

  mvc_vault u_vault1 (
    .clk_v             (vault_clk[1]),
    .clk_r             (clk_r),
    .rst_v_n           (rst_v_sync_n),
    .rst_r_n           (rst_r_sync_n),
    .req_valid         (req_valid[1]),
    .req_header        (req_header[1]),
    .req_ready         (req_ready[1]),
    .pool_req_valid    (pool_req_valid[1]),
    .pool_req_index    (pool_req_index[1]),
    .pool_req_ready    (pool_req_ready[1]),
    .pool_data_valid   (pool_data_valid[1]),
    .pool_data         (pool_data),
    .rsp_valid         (rsp_valid[1]),
    .rsp_flit          (rsp_flit[1]),
    .dfi_command       ({vault_command_high[1], dfi1_command[2:0]}),
    .dfi_bank          (dfi1_bank),
    .dfi_address       (dfi1_address),
    .dfi_wrdata_en     (dfi1_wrdata_en),
    .dfi_wrdata        (dfi1_wrdata),
    .dfi_rddata_en     (dfi1_rddata_en),
    .dfi_rddata_valid  (dfi1_rddata_valid),
    .dfi_rddata        (dfi1_rddata),
    .ring_in_valid     (ring_valid[1]),
    .ring_in_data      (ring_data[1]),
    .ring_out_valid    (ring_valid[2]),
    .ring_out_data     (ring_data[2]),
    .ctl_sleep_request (ctl_sleep_request[1]),
    .ctl_asleep        (ctl_asleep[1]),
    .ctl_empty         (ctl_empty[1]),
    .ctl_clock_request (ctl_clock_request[1]),
    .scan_en           (scan_en),
    .scan_in           (4'b0),
    .scan_out          ()
  );

  // vault column 2
  mvc_column #(
    .CANDIDATE_FLITS (CANDIDATE_FLITS)
  ) u_column2 (
    .clk_v              (clk_v),
    .clk_q              (clk_q),
    .rst_v_n            (rst_v_sync_n),
    .rst_q_n            (rst_q_sync_n),
    .scan_en            (scan_en),
    .vault_clk          (vault_clk[2]),
    .header_push        (header_push[2]),
    .header_push_data   (header_push_data),
    .candidate_release  (candidate_release[2]),
    .sleep_request      (sleep_request[2]),
    .fill_valid         (fill_valid[2]),
    .fill_flit          (fill_flit[2]),
    .fill_flush         (fill_flush[2]),
    .staging_pop        (staging_pop[2]),
    .header_pop         (header_pop[2]),
    .column_running     (column_running[2]),
    .column_asleep      (column_asleep[2]),
    .pool_offer         (pool_offer[2]),
    .pool_want          (pool_want[2]),
    .pool_request_valid (pool_request_valid[2]),
    .pool_request_index (pool_request_index[2]),
    .awake              (vault_awake[2]),
    .req_valid          (req_valid[2]),
    .req_header         (req_header[2]),
    .req_ready          (req_ready[2]),
    .pool_req_valid     (pool_req_valid[2]),
    .pool_req_index     (pool_req_index[2]),
    .pool_req_ready     (pool_req_ready[2]),
    .pool_data_valid    (pool_data_valid[2]),
    .rsp_valid          (rsp_valid[2]),
    .rsp_flit           (rsp_flit[2]),
    .ctl_sleep_request  (ctl_sleep_request[2]),
    .ctl_asleep         (ctl_asleep[2]),
    .ctl_empty          (ctl_empty[2]),
    .ctl_clock_request  (ctl_clock_request[2])
  );

  mvc_vault u_vault2 (
    .clk_v             (vault_clk[2]),
    .clk_r             (clk_r),
    .rst_v_n           (rst_v_sync_n),
    .rst_r_n           (rst_r_sync_n),
    .req_valid         (req_valid[2]),
    .req_header        (req_header[2]),
    .req_ready         (req_ready[2]),
    .pool_req_valid    (pool_req_valid[2]),
    .pool_req_index    (pool_req_index[2]),
    .pool_req_ready    (pool_req_ready[2]),
    .pool_data_valid   (pool_data_valid[2]),
    .pool_data         (pool_data),
    .rsp_valid         (rsp_valid[2]),
    .rsp_flit          (rsp_flit[2]),
    .dfi_command       ({vault_command_high[2], dfi2_command[2:0]}),
    .dfi_bank          (dfi2_bank),
    .dfi_address       (dfi2_address),
    .dfi_wrdata_en     (dfi2_wrdata_en),
    .dfi_wrdata        (dfi2_wrdata),
    .dfi_rddata_en     (dfi2_rddata_en),
    .dfi_rddata_valid  (dfi2_rddata_valid),
    .dfi_rddata        (dfi2_rddata),
    .ring_in_valid     (ring_valid[2]),
    .ring_in_data      (ring_data[2]),
    .ring_out_valid    (ring_valid[3]),
    .ring_out_data     (ring_data[3]),
    .ctl_sleep_request (ctl_sleep_request[2]),
    .ctl_asleep        (ctl_asleep[2]),
    .ctl_empty         (ctl_empty[2]),
    .ctl_clock_request (ctl_clock_request[2]),
    .scan_en           (scan_en),
    .scan_in           (4'b0),
    .scan_out          ()
  );

  // vault column 3
  mvc_column #(
    .CANDIDATE_FLITS (CANDIDATE_FLITS)
  ) u_column3 (
    .clk_v              (clk_v),
    .clk_q              (clk_q),
    .rst_v_n            (rst_v_sync_n),
    .rst_q_n            (rst_q_sync_n),
    .scan_en            (scan_en),
    .vault_clk          (vault_clk[3]),
    .header_push        (header_push[3]),
    .header_push_data   (header_push_data),
    .candidate_release  (candidate_release[3]),
    .sleep_request      (sleep_request[3]),
    .fill_valid         (fill_valid[3]),
    .fill_flit          (fill_flit[3]),
    .fill_flush         (fill_flush[3]),
    .staging_pop        (staging_pop[3]),
    .header_pop         (header_pop[3]),
    .column_running     (column_running[3]),
    .column_asleep      (column_asleep[3]),
    .pool_offer         (pool_offer[3]),
    .pool_want          (pool_want[3]),
    .pool_request_valid (pool_request_valid[3]),
    .pool_request_index (pool_request_index[3]),
    .awake              (vault_awake[3]),
    .req_valid          (req_valid[3]),
    .req_header         (req_header[3]),
    .req_ready          (req_ready[3]),
    .pool_req_valid     (pool_req_valid[3]),
    .pool_req_index     (pool_req_index[3]),
    .pool_req_ready     (pool_req_ready[3]),
    .pool_data_valid    (pool_data_valid[3]),
    .rsp_valid          (rsp_valid[3]),
    .rsp_flit           (rsp_flit[3]),
    .ctl_sleep_request  (ctl_sleep_request[3]),
    .ctl_asleep         (ctl_asleep[3]),
    .ctl_empty          (ctl_empty[3]),
    .ctl_clock_request  (ctl_clock_request[3])
  );

  mvc_vault u_vault3 (
    .clk_v             (vault_clk[3]),
    .clk_r             (clk_r),
    .rst_v_n           (rst_v_sync_n),
    .rst_r_n           (rst_r_sync_n),
    .req_valid         (req_valid[3]),
    .req_header        (req_header[3]),
    .req_ready         (req_ready[3]),
    .pool_req_valid    (pool_req_valid[3]),
    .pool_req_index    (pool_req_index[3]),
    .pool_req_ready    (pool_req_ready[3]),
    .pool_data_valid   (pool_data_valid[3]),
    .pool_data         (pool_data),
    .rsp_valid         (rsp_valid[3]),
    .rsp_flit          (rsp_flit[3]),
    .dfi_command       ({vault_command_high[3], dfi3_command[2:0]}),
    .dfi_bank          (dfi3_bank),
    .dfi_address       (dfi3_address),
    .dfi_wrdata_en     (dfi3_wrdata_en),
    .dfi_wrdata        (dfi3_wrdata),
    .dfi_rddata_en     (dfi3_rddata_en),
    .dfi_rddata_valid  (dfi3_rddata_valid),
    .dfi_rddata        (dfi3_rddata),
    .ring_in_valid     (ring_valid[3]),
    .ring_in_data      (ring_data[3]),
    .ring_out_valid    (ring_valid[4]),
    .ring_out_data     (ring_data[4]),
    .ctl_sleep_request (ctl_sleep_request[3]),
    .ctl_asleep        (ctl_asleep[3]),
    .ctl_empty         (ctl_empty[3]),
    .ctl_clock_request (ctl_clock_request[3]),
    .scan_en           (scan_en),
    .scan_in           (4'b0),
    .scan_out          ()
  );

  // vault column 4
  mvc_column #(
    .CANDIDATE_FLITS (CANDIDATE_FLITS)
  ) u_column4 (
    .clk_v              (clk_v),
    .clk_q              (clk_q),
    .rst_v_n            (rst_v_sync_n),
    .rst_q_n            (rst_q_sync_n),
    .scan_en            (scan_en),
    .vault_clk          (vault_clk[4]),
    .header_push        (header_push[4]),
    .header_push_data   (header_push_data),
    .candidate_release  (candidate_release[4]),
    .sleep_request      (sleep_request[4]),
    .fill_valid         (fill_valid[4]),
    .fill_flit          (fill_flit[4]),
    .fill_flush         (fill_flush[4]),
    .staging_pop        (staging_pop[4]),
    .header_pop         (header_pop[4]),
    .column_running     (column_running[4]),
    .column_asleep      (column_asleep[4]),
    .pool_offer         (pool_offer[4]),
    .pool_want          (pool_want[4]),
    .pool_request_valid (pool_request_valid[4]),
    .pool_request_index (pool_request_index[4]),
    .awake              (vault_awake[4]),
    .req_valid          (req_valid[4]),
    .req_header         (req_header[4]),
    .req_ready          (req_ready[4]),
    .pool_req_valid     (pool_req_valid[4]),
    .pool_req_index     (pool_req_index[4]),
    .pool_req_ready     (pool_req_ready[4]),
    .pool_data_valid    (pool_data_valid[4]),
    .rsp_valid          (rsp_valid[4]),
    .rsp_flit           (rsp_flit[4]),
    .ctl_sleep_request  (ctl_sleep_request[4]),
    .ctl_asleep         (ctl_asleep[4]),
    .ctl_empty          (ctl_empty[4]),
    .ctl_clock_request  (ctl_clock_request[4])
  );

  mvc_vault u_vault4 (
    .clk_v             (vault_clk[4]),
    .clk_r             (clk_r),
    .rst_v_n           (rst_v_sync_n),
    .rst_r_n           (rst_r_sync_n),
    .req_valid         (req_valid[4]),
    .req_header        (req_header[4]),
    .req_ready         (req_ready[4]),
    .pool_req_valid    (pool_req_valid[4]),
    .pool_req_index    (pool_req_index[4]),
    .pool_req_ready    (pool_req_ready[4]),
    .pool_data_valid   (pool_data_valid[4]),
    .pool_data         (pool_data),
    .rsp_valid         (rsp_valid[4]),
    .rsp_flit          (rsp_flit[4]),
    .dfi_command       ({vault_command_high[4], dfi4_command[2:0]}),
    .dfi_bank          (dfi4_bank),
    .dfi_address       (dfi4_address),
    .dfi_wrdata_en     (dfi4_wrdata_en),
    .dfi_wrdata        (dfi4_wrdata),
    .dfi_rddata_en     (dfi4_rddata_en),
    .dfi_rddata_valid  (dfi4_rddata_valid),
    .dfi_rddata        (dfi4_rddata),
    .ring_in_valid     (ring_valid[4]),
    .ring_in_data      (ring_data[4]),
    .ring_out_valid    (ring_valid[5]),
    .ring_out_data     (ring_data[5]),
    .ctl_sleep_request (ctl_sleep_request[4]),
    .ctl_asleep        (ctl_asleep[4]),
    .ctl_empty         (ctl_empty[4]),
    .ctl_clock_request (ctl_clock_request[4]),
    .scan_en           (scan_en),
    .scan_in           (4'b0),
    .scan_out          ()
  );

  // vault column 5
  mvc_column #(
    .CANDIDATE_FLITS (CANDIDATE_FLITS)
  ) u_column5 (
    .clk_v              (clk_v),
    .clk_q              (clk_q),
    .rst_v_n            (rst_v_sync_n),
    .rst_q_n            (rst_q_sync_n),
    .scan_en            (scan_en),
    .vault_clk          (vault_clk[5]),
    .header_push        (header_push[5]),
    .header_push_data   (header_push_data),
    .candidate_release  (candidate_release[5]),
    .sleep_request      (sleep_request[5]),
    .fill_valid         (fill_valid[5]),
    .fill_flit          (fill_flit[5]),
    .fill_flush         (fill_flush[5]),
    .staging_pop        (staging_pop[5]),
    .header_pop         (header_pop[5]),
    .column_running     (column_running[5]),
    .column_asleep      (column_asleep[5]),
    .pool_offer         (pool_offer[5]),
    .pool_want          (pool_want[5]),
    .pool_request_valid (pool_request_valid[5]),
    .pool_request_index (pool_request_index[5]),
    .awake              (vault_awake[5]),
    .req_valid          (req_valid[5]),
    .req_header         (req_header[5]),
    .req_ready          (req_ready[5]),
    .pool_req_valid     (pool_req_valid[5]),
    .pool_req_index     (pool_req_index[5]),
    .pool_req_ready     (pool_req_ready[5]),
    .pool_data_valid    (pool_data_valid[5]),
    .rsp_valid          (rsp_valid[5]),
    .rsp_flit           (rsp_flit[5]),
    .ctl_sleep_request  (ctl_sleep_request[5]),
    .ctl_asleep         (ctl_asleep[5]),
    .ctl_empty          (ctl_empty[5]),
    .ctl_clock_request  (ctl_clock_request[5])
  );

  mvc_vault u_vault5 (
    .clk_v             (vault_clk[5]),
    .clk_r             (clk_r),
    .rst_v_n           (rst_v_sync_n),
    .rst_r_n           (rst_r_sync_n),
    .req_valid         (req_valid[5]),
    .req_header        (req_header[5]),
    .req_ready         (req_ready[5]),
    .pool_req_valid    (pool_req_valid[5]),
    .pool_req_index    (pool_req_index[5]),
    .pool_req_ready    (pool_req_ready[5]),
    .pool_data_valid   (pool_data_valid[5]),
    .pool_data         (pool_data),
    .rsp_valid         (rsp_valid[5]),
    .rsp_flit          (rsp_flit[5]),
    .dfi_command       ({vault_command_high[5], dfi5_command[2:0]}),
    .dfi_bank          (dfi5_bank),
    .dfi_address       (dfi5_address),
    .dfi_wrdata_en     (dfi5_wrdata_en),
    .dfi_wrdata        (dfi5_wrdata),
    .dfi_rddata_en     (dfi5_rddata_en),
    .dfi_rddata_valid  (dfi5_rddata_valid),
    .dfi_rddata        (dfi5_rddata),
    .ring_in_valid     (ring_valid[5]),
    .ring_in_data      (ring_data[5]),
    .ring_out_valid    (ring_valid[6]),
    .ring_out_data     (ring_data[6]),
    .ctl_sleep_request (ctl_sleep_request[5]),
    .ctl_asleep        (ctl_asleep[5]),
    .ctl_empty         (ctl_empty[5]),
    .ctl_clock_request (ctl_clock_request[5]),
    .scan_en           (scan_en),
    .scan_in           (4'b0),
    .scan_out          ()
  );

  // vault column 6
  mvc_column #(
    .CANDIDATE_FLITS (CANDIDATE_FLITS)
  ) u_column6 (
    .clk_v              (clk_v),
    .clk_q              (clk_q),
    .rst_v_n            (rst_v_sync_n),
    .rst_q_n            (rst_q_sync_n),
    .scan_en            (scan_en),
    .vault_clk          (vault_clk[6]),
    .header_push        (header_push[6]),
    .header_push_data   (header_push_data),
    .candidate_release  (candidate_release[6]),
    .sleep_request      (sleep_request[6]),
    .fill_valid         (fill_valid[6]),
    .fill_flit          (fill_flit[6]),
    .fill_flush         (fill_flush[6]),
    .staging_pop        (staging_pop[6]),
    .header_pop         (header_pop[6]),
    .column_running     (column_running[6]),
    .column_asleep      (column_asleep[6]),
    .pool_offer         (pool_offer[6]),
    .pool_want          (pool_want[6]),
    .pool_request_valid (pool_request_valid[6]),
    .pool_request_index (pool_request_index[6]),
    .awake              (vault_awake[6]),
    .req_valid          (req_valid[6]),
    .req_header         (req_header[6]),
    .req_ready          (req_ready[6]),
    .pool_req_valid     (pool_req_valid[6]),
    .pool_req_index     (pool_req_index[6]),
    .pool_req_ready     (pool_req_ready[6]),
    .pool_data_valid    (pool_data_valid[6]),
    .rsp_valid          (rsp_valid[6]),
    .rsp_flit           (rsp_flit[6]),
    .ctl_sleep_request  (ctl_sleep_request[6]),
    .ctl_asleep         (ctl_asleep[6]),
    .ctl_empty          (ctl_empty[6]),
    .ctl_clock_request  (ctl_clock_request[6])
  );

  mvc_vault u_vault6 (
    .clk_v             (vault_clk[6]),
    .clk_r             (clk_r),
    .rst_v_n           (rst_v_sync_n),
    .rst_r_n           (rst_r_sync_n),
    .req_valid         (req_valid[6]),
    .req_header        (req_header[6]),
    .req_ready         (req_ready[6]),
    .pool_req_valid    (pool_req_valid[6]),
    .pool_req_index    (pool_req_index[6]),
    .pool_req_ready    (pool_req_ready[6]),
    .pool_data_valid   (pool_data_valid[6]),
    .pool_data         (pool_data),
    .rsp_valid         (rsp_valid[6]),
    .rsp_flit          (rsp_flit[6]),
    .dfi_command       ({vault_command_high[6], dfi6_command[2:0]}),
    .dfi_bank          (dfi6_bank),
    .dfi_address       (dfi6_address),
    .dfi_wrdata_en     (dfi6_wrdata_en),
    .dfi_wrdata        (dfi6_wrdata),
    .dfi_rddata_en     (dfi6_rddata_en),
    .dfi_rddata_valid  (dfi6_rddata_valid),
    .dfi_rddata        (dfi6_rddata),
    .ring_in_valid     (ring_valid[6]),
    .ring_in_data      (ring_data[6]),
    .ring_out_valid    (ring_valid[7]),
    .ring_out_data     (ring_data[7]),
    .ctl_sleep_request (ctl_sleep_request[6]),
    .ctl_asleep        (ctl_asleep[6]),
    .ctl_empty         (ctl_empty[6]),
    .ctl_clock_request (ctl_clock_request[6]),
    .scan_en           (scan_en),
    .scan_in           (4'b0),
    .scan_out          ()
  );

  // vault column 7
  mvc_column #(
    .CANDIDATE_FLITS (CANDIDATE_FLITS)
  ) u_column7 (
    .clk_v              (clk_v),
    .clk_q              (clk_q),
    .rst_v_n            (rst_v_sync_n),
    .rst_q_n            (rst_q_sync_n),
    .scan_en            (scan_en),
    .vault_clk          (vault_clk[7]),
    .header_push        (header_push[7]),
    .header_push_data   (header_push_data),
    .candidate_release  (candidate_release[7]),
    .sleep_request      (sleep_request[7]),
    .fill_valid         (fill_valid[7]),
    .fill_flit          (fill_flit[7]),
    .fill_flush         (fill_flush[7]),
    .staging_pop        (staging_pop[7]),
    .header_pop         (header_pop[7]),
    .column_running     (column_running[7]),
    .column_asleep      (column_asleep[7]),
    .pool_offer         (pool_offer[7]),
    .pool_want          (pool_want[7]),
    .pool_request_valid (pool_request_valid[7]),
    .pool_request_index (pool_request_index[7]),
    .awake              (vault_awake[7]),
    .req_valid          (req_valid[7]),
    .req_header         (req_header[7]),
    .req_ready          (req_ready[7]),
    .pool_req_valid     (pool_req_valid[7]),
    .pool_req_index     (pool_req_index[7]),
    .pool_req_ready     (pool_req_ready[7]),
    .pool_data_valid    (pool_data_valid[7]),
    .rsp_valid          (rsp_valid[7]),
    .rsp_flit           (rsp_flit[7]),
    .ctl_sleep_request  (ctl_sleep_request[7]),
    .ctl_asleep         (ctl_asleep[7]),
    .ctl_empty          (ctl_empty[7]),
    .ctl_clock_request  (ctl_clock_request[7])
  );

  mvc_vault u_vault7 (
    .clk_v             (vault_clk[7]),
    .clk_r             (clk_r),
    .rst_v_n           (rst_v_sync_n),
    .rst_r_n           (rst_r_sync_n),
    .req_valid         (req_valid[7]),
    .req_header        (req_header[7]),
    .req_ready         (req_ready[7]),
    .pool_req_valid    (pool_req_valid[7]),
    .pool_req_index    (pool_req_index[7]),
    .pool_req_ready    (pool_req_ready[7]),
    .pool_data_valid   (pool_data_valid[7]),
    .pool_data         (pool_data),
    .rsp_valid         (rsp_valid[7]),
    .rsp_flit          (rsp_flit[7]),
    .dfi_command       ({vault_command_high[7], dfi7_command[2:0]}),
    .dfi_bank          (dfi7_bank),
    .dfi_address       (dfi7_address),
    .dfi_wrdata_en     (dfi7_wrdata_en),
    .dfi_wrdata        (dfi7_wrdata),
    .dfi_rddata_en     (dfi7_rddata_en),
    .dfi_rddata_valid  (dfi7_rddata_valid),
    .dfi_rddata        (dfi7_rddata),
    .ring_in_valid     (ring_valid[7]),
    .ring_in_data      (ring_data[7]),
    .ring_out_valid    (ring_valid[8]),
    .ring_out_data     (ring_data[8]),
    .ctl_sleep_request (ctl_sleep_request[7]),
    .ctl_asleep        (ctl_asleep[7]),
    .ctl_empty         (ctl_empty[7]),
    .ctl_clock_request (ctl_clock_request[7]),
    .scan_en           (scan_en),
    .scan_in           (4'b0),
    .scan_out          ()
  );

endmodule
