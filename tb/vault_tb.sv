`timescale 1ns/1ps

module vault_tb;

  import mvc_pkg::*;
  import mvc_ref_model::*;

  localparam real CLK_R_PERIOD = 10.0;
  localparam real CLK_R_PHASE = 3.37;
  localparam int RESET_CYCLES_V = 64;
  localparam int RESET_CYCLES_R = 8;
  localparam int HIT_LATENCY_LIMIT = 6;
  localparam int REQUEST_TIMEOUT = 20000;
  localparam int TIMINGS = 14;
  localparam int READ_BUFFER_ENTRIES = 6;
  localparam int LINK_MARGIN = 6;
  localparam int MISS_FIFO_ENTRIES = 5;

  typedef struct {
    int id;
    bit write;
    logic [ADDRESS_WIDTH-1:0] address;
    block_t data;
    int hold;
  } request_t;

  // clocks and resets

  real clk_v_period;
  logic clk_v_free;
  logic clk_v;
  logic clk_r;
  bit gate_open;
  bit gate_may_close;
  logic rst_v_n;
  logic rst_r_n;

  // ports

  logic req_valid;
  logic [HEADER_WIDTH-1:0] req_header;
  logic req_ready;
  logic pool_req_valid;
  logic [POOL_INDEX_WIDTH-1:0] pool_req_index;
  logic pool_req_ready;
  logic pool_data_valid;
  logic [BLOCK_WIDTH-1:0] pool_data;
  logic rsp_valid;
  logic [RESPONSE_FLIT_WIDTH-1:0] rsp_flit;
  logic [3:0] dfi_command;
  logic [BANK_WIDTH-1:0] dfi_bank;
  logic [DFI_ADDRESS_WIDTH-1:0] dfi_address;
  logic dfi_wrdata_en;
  logic [BEAT_WIDTH-1:0] dfi_wrdata;
  logic dfi_rddata_en;
  logic dfi_rddata_valid;
  logic [BEAT_WIDTH-1:0] dfi_rddata;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic ctl_sleep_request;
  logic ctl_asleep;
  logic ctl_empty;
  logic ctl_clock_request;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  mvc_vault dut (
    .clk_v             (clk_v),
    .clk_r             (clk_r),
    .rst_v_n           (rst_v_n),
    .rst_r_n           (rst_r_n),
    .req_valid         (req_valid),
    .req_header        (req_header),
    .req_ready         (req_ready),
    .pool_req_valid    (pool_req_valid),
    .pool_req_index    (pool_req_index),
    .pool_req_ready    (pool_req_ready),
    .pool_data_valid   (pool_data_valid),
    .pool_data         (pool_data),
    .rsp_valid         (rsp_valid),
    .rsp_flit          (rsp_flit),
    .dfi_command       (dfi_command),
    .dfi_bank          (dfi_bank),
    .dfi_address       (dfi_address),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_rddata        (dfi_rddata),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ctl_sleep_request (ctl_sleep_request),
    .ctl_asleep        (ctl_asleep),
    .ctl_empty         (ctl_empty),
    .ctl_clock_request (ctl_clock_request),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  mvc_dram_model #(
    .VAULT (0)
  ) u_dram (
    .clk                (clk_v_free),
    .controller_reset_n (rst_v_n),
    .dfi_command        (dfi_command),
    .dfi_bank           (dfi_bank),
    .dfi_address        (dfi_address),
    .dfi_wrdata_en      (dfi_wrdata_en),
    .dfi_wrdata         (dfi_wrdata),
    .dfi_rddata_en      (dfi_rddata_en),
    .dfi_rddata_valid   (dfi_rddata_valid),
    .dfi_rddata         (dfi_rddata)
  );

  mvc_ring_driver #(
    .NODES (1)
  ) u_ring (
    .clk          (clk_r),
    .ring_valid   (ring_in_valid),
    .ring_data    (ring_in_data),
    .return_valid (ring_out_valid),
    .return_data  (ring_out_data)
  );

  // clock generation: the gate is a latch that opens while clk_v_free is low, and both clocks change
  // in one process so that the bench and the vault see the same edge
  initial begin
    clk_v_period = 1.25;
    void'($value$plusargs("period_ns=%f", clk_v_period));
    clk_v_free = 0;
    clk_v = 0;
    gate_open = 1;
    forever begin
      #(clk_v_period / 2.0);
      clk_v_free = 1;
      clk_v = gate_open;
      #(clk_v_period / 2.0);
      clk_v_free = 0;
      clk_v = 0;
      gate_open = !(gate_may_close && ctl_asleep === 1'b1 && ctl_sleep_request === 1'b1)
                  || ctl_clock_request !== 1'b0 || rst_v_n !== 1'b1;
    end
  end

  initial begin
    clk_r = 0;
    #(CLK_R_PHASE);
    forever begin
      clk_r = 1;
      #(CLK_R_PERIOD / 2.0);
      clk_r = 0;
      #(CLK_R_PERIOD / 2.0);
    end
  end

  // bench state

  mvc_reference reference;
  string test;
  int seed;
  int errors;
  int edge_count;
  bit reset_done;
  bit in_reset;
  bit was_in_reset;
  int vault_resets;

  request_t send_queue[$];
  int next_id;
  logic [TAG_WIDTH-1:0] next_tag;
  bit presenting;
  request_t presented;
  logic [TAG_WIDTH-1:0] presented_tag;
  logic [HEADER_WIDTH-1:0] presented_header;
  int presented_index;
  bit traffic_hold;
  int request_gap_percent;

  int tag_id[512];
  int tag_accept_edge[512];
  bit tag_hit_candidate[512];
  int tag_pair_reads[512];
  bit tag_live[512];
  bit id_accepted[int];
  bit id_completed[int];
  int id_accept_edge[int];
  int id_complete_edge[int];
  int id_response_index[int];
  int responses_seen;
  int block_read_edge[int];
  int bank_act_edge[BANKS];
  int last_read_accept;
  bit accepted_last_edge;

  block_t pool_memory[POOL_ENTRIES];
  bit pool_busy[POOL_ENTRIES];
  bit pool_due[POOL_ENTRIES];
  int pool_due_count;
  int pool_search;
  bit pool_hold;
  int pool_grants;
  int pool_ready_percent;
  bit pipe_valid[3];
  int pipe_index[3];
  block_t pipe_data[3];
  bit incoming_valid;
  int incoming_index;

  flit_t flits[3];
  int flit_count;
  int flit_length;

  int pair_reads[int];
  int written_blocks[int];
  logic [ADDRESS_WIDTH-1:0] write_responses[$];
  bit sleep_previous;
  bit sleep_two_back;
  bit pool_waiting;
  int pool_waiting_index;
  int block_reads[int];
  logic [ADDRESS_WIDTH-1:0] recent_reads[$];
  int hits_checked;
  int hit_latency_max;
  int reads_completed;
  int writes_completed;
  int read_enable_cycles;
  int read_valid_beats;
  bit asleep_previous;
  bit dram_sleeping;
  bit waking;
  bit wake_refresh_due;
  bit requests_barred;
  bit restart_pending;
  int self_refresh_entry_edge;
  int self_refresh_exit_edge;
  int wake_precharge_edge;
  int sleep_fall_edge;
  int clock_request_edge;
  int clock_request_rises;
  logic clock_request_previous;
  bit ring_reset_previous;
  bit reset_armed;
  logic [3:0] reset_trigger;
  int first_cycle_accesses;

  function automatic void fail(string message);
    errors++;
    $error("vault_tb %0t edge %0d: %s", $time, edge_count, message);
  endfunction

  function automatic logic [ADDRESS_WIDTH-1:0] address_of(int row, int bank, int column);
    return {ROW_WIDTH'(row), BANK_WIDTH'(bank), COLUMN_WIDTH'(column)};
  endfunction

  function automatic block_t random_block();
    block_t block;
    for (int i = 0; i < 8; i++) block[32*i +: 32] = $urandom;
    return block;
  endfunction

  function automatic int pair_key(logic [ADDRESS_WIDTH-1:0] address);
    return int'(pair_of(address));
  endfunction

  // requests

  function automatic int send(bit write, logic [ADDRESS_WIDTH-1:0] address, block_t data);
    request_t request;
    request.id = next_id;
    request.write = write;
    request.address = address;
    request.data = data;
    request.hold = 0;
    send_queue.push_back(request);
    next_id++;
    return request.id;
  endfunction

  function automatic int send_read(logic [ADDRESS_WIDTH-1:0] address);
    return send(0, address, '0);
  endfunction

  function automatic int send_write(logic [ADDRESS_WIDTH-1:0] address);
    return send(1, address, random_block());
  endfunction

  function automatic int allocate_pool();
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      int index;
      index = (pool_search + i) % POOL_ENTRIES;
      if (!pool_busy[index]) begin
        pool_busy[index] = 1;
        pool_search = index + 1;
        return index;
      end
    end
    return -1;
  endfunction

  function automatic void present_next();
    request_t request;
    int index;
    if (presenting || traffic_hold || send_queue.size() == 0) return;
    if (send_queue[0].hold > 0) begin
      send_queue[0].hold--;
      return;
    end
    if (!in_reset && request_gap_percent > 0 && $urandom_range(99) < request_gap_percent) return;
    if (reference.is_outstanding(next_tag) || reference.is_outstanding(next_tag ^ 9'h100)) return;
    request = send_queue[0];
    index = 0;
    if (request.write) begin
      index = allocate_pool();
      if (index < 0) return;
      pool_memory[index] = request.data;
    end
    void'(send_queue.pop_front());
    presented = request;
    presented_tag = next_tag;
    presented_index = index;
    presented_header = vault_header(request.write ? REQUEST_WRITE : REQUEST_READ, next_tag, request.address,
                                    POOL_INDEX_WIDTH'(index));
    presenting = 1;
    next_tag++;
  endfunction

  // a read is a hit candidate when the only requests outstanding to its pair are earlier candidates
  // that have seen no DRAM read of the pair; it is counted as a hit if none comes before its response
  function automatic bit hit_candidate(logic [ADDRESS_WIDTH-1:0] address);
    int reads;
    reads = pair_reads.exists(pair_key(address)) ? pair_reads[pair_key(address)] : 0;
    foreach (reference.pending[tag]) begin
      if (reference.pending[tag].vault == 0 && !reference.pending[tag].bad_command &&
          pair_of(reference.pending[tag].address) == pair_of(address)) begin
        if (reference.pending[tag].write || !tag_hit_candidate[tag] || tag_pair_reads[tag] != reads) return 0;
      end
    end
    return 1;
  endfunction

  function automatic void accept_request();
    string message;
    int tag;
    if (!(req_valid === 1'b1 && req_ready === 1'b1)) return;
    if (!presenting) begin
      fail("req_ready with nothing presented");
      return;
    end
    tag = int'(presented_tag);
    tag_id[tag] = presented.id;
    tag_accept_edge[tag] = edge_count;
    tag_live[tag] = 1;
    id_accepted[presented.id] = 1;
    id_accept_edge[presented.id] = edge_count;
    if (presented.write) begin
      message = reference.accept_write(0, presented_tag, presented.address, presented.data);
      pool_due[presented_index] = 1;
      pool_due_count++;
    end else begin
      if (edge_count - last_read_accept < 3)
        fail($sformatf("reads accepted %0d edges apart", edge_count - last_read_accept));
      last_read_accept = edge_count;
      tag_hit_candidate[tag] = hit_candidate(presented.address);
      tag_pair_reads[tag] = pair_reads.exists(pair_key(presented.address)) ?
                            pair_reads[pair_key(presented.address)] : 0;
      message = reference.accept_read(0, presented_tag, presented.address);
    end
    if (message != "") fail(message);
    accepted_last_edge = 1;
    presenting = 0;
  endfunction

  // write pool

  function automatic void pool_transfer();
    int index;
    incoming_valid = 0;
    if (pool_req_valid !== 1'b1 || pool_req_ready !== 1'b1) return;
    if ($isunknown(pool_req_index)) begin
      fail("pool_req_index unknown");
      return;
    end
    index = int'(pool_req_index);
    if (!pool_due[index]) begin
      fail($sformatf("pool index %0d requested with no accepted write waiting for it", index));
      return;
    end
    pool_due[index] = 0;
    pool_due_count--;
    if (pool_grants > 0) pool_grants--;
    incoming_valid = 1;
    incoming_index = index;
  endfunction

  function automatic void pool_flush();
    for (int i = 0; i < 3; i++) begin
      if (pipe_valid[i]) pool_busy[pipe_index[i]] = 0;
      pipe_valid[i] = 0;
    end
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      if (pool_due[i]) pool_busy[i] = 0;
      pool_due[i] = 0;
    end
    pool_due_count = 0;
    incoming_valid = 0;
  endfunction

  // responses

  function automatic void complete_response();
    string message;
    int tag;
    int latency;
    bit read;
    bit hit;
    logic [ADDRESS_WIDTH-1:0] address;
    tag = int'(response_tag(flits[0]));
    read = 0;
    if (reference.is_outstanding(9'(tag))) begin
      read = !reference.pending[tag].write;
      address = reference.pending[tag].address;
    end
    message = reference.check_response(flits[0], flits[1], flits[2], flit_length);
    if (message != "") begin
      fail(message);
      return;
    end
    tag_live[tag] = 0;
    id_completed[tag_id[tag]] = 1;
    id_complete_edge[tag_id[tag]] = edge_count;
    id_response_index[tag_id[tag]] = responses_seen;
    responses_seen++;
    latency = edge_count - tag_accept_edge[tag];
    if (!read) begin
      writes_completed++;
      write_responses.push_back(address);
      return;
    end
    reads_completed++;
    hit = tag_hit_candidate[tag] &&
          (pair_reads.exists(pair_key(address)) ? pair_reads[pair_key(address)] : 0) == tag_pair_reads[tag];
    if (hit) begin
      hits_checked++;
      if (latency > hit_latency_max) hit_latency_max = latency;
      if (latency > HIT_LATENCY_LIMIT)
        fail($sformatf("read-buffer hit of block 0x%06h (tag %0d) took %0d cycles", address, tag, latency));
    end
    recent_reads.push_back(address);
    if (recent_reads.size() > 12) void'(recent_reads.pop_front());
  endfunction

  function automatic void monitor_response();
    if (rsp_valid !== 1'b1) begin
      if (flit_count != 0) fail($sformatf("response cut after %0d of %0d FLITs", flit_count, flit_length));
      flit_count = 0;
      return;
    end
    if ($isunknown(rsp_flit)) fail("rsp_flit unknown with rsp_valid");
    if (flit_count == 0) begin
      flit_length = response_length(rsp_flit);
      if (flit_length != 1 && flit_length != 3) begin
        fail($sformatf("response header with length %0d (FLIT 0x%032h)", flit_length, rsp_flit));
        return;
      end
    end
    flits[flit_count] = rsp_flit;
    flit_count++;
    if (flit_count == flit_length) begin
      complete_response();
      flit_count = 0;
    end
  endfunction

  // DRAM observation

  function automatic void drain_dram_logs();
    string message;
    while (u_dram.read_log.size() != 0) begin
      logic [ADDRESS_WIDTH-1:0] address;
      address = u_dram.read_log.pop_front();
      if (pair_reads.exists(pair_key(address))) pair_reads[pair_key(address)]++;
      else pair_reads[pair_key(address)] = 1;
      if (block_reads.exists(int'(address))) block_reads[int'(address)]++;
      else block_reads[int'(address)] = 1;
      block_read_edge[int'(address)] = edge_count;
    end
    while (u_dram.write_log.size() != 0) begin
      logic [ADDRESS_WIDTH-1:0] address;
      address = u_dram.write_log.pop_front();
      message = reference.write_executed(0, address);
      if (message != "") fail(message);
      if (written_blocks.exists(int'(address))) written_blocks[int'(address)]++;
      else written_blocks[int'(address)] = 1;
    end
  endfunction

  // port rules

  function automatic int requests_held();
    return reference.outstanding(0) + pool_due_count;
  endfunction

  function automatic void check_ports();
    if (in_reset) begin
      // the run's first edge applies the synchronous reset to whatever state the registers start in
      if (was_in_reset && edge_count > 1 && (req_ready !== 1'b0 || rsp_valid !== 1'b0 || pool_req_valid !== 1'b0))
        fail($sformatf("req_ready %b, rsp_valid %b, pool_req_valid %b while rst_v_n is low", req_ready, rsp_valid,
                       pool_req_valid));
      return;
    end
    if (!reset_done) return;
    if ($isunknown({req_ready, rsp_valid, pool_req_valid, ctl_asleep, ctl_empty}))
      fail("unknown value on req_ready, rsp_valid, pool_req_valid, ctl_asleep or ctl_empty");
    if (ctl_empty === 1'b1 && accepted_last_edge) fail("ctl_empty high in the cycle after an accepted request");
    if (req_ready === 1'b1 && (u_dram.restart_step != 0 || u_dram.cycle < u_dram.restart_ready - 2))
      fail("req_ready high during the restart sequence");
    if (pool_waiting && (pool_req_valid !== 1'b1 || pool_req_index !== POOL_INDEX_WIDTH'(pool_waiting_index)))
      fail($sformatf("pool request of index %0d withdrawn before its transfer", pool_waiting_index));
    if (ctl_empty === 1'b1 && requests_held() != 0)
      fail($sformatf("ctl_empty high with %0d requests held", requests_held()));
    if (asleep_previous) begin
      if (requests_held() != 0) fail("ctl_asleep high with a request held");
      if (!u_dram.banks_precharged()) fail("ctl_asleep high with a bank open");
    end
  endfunction

  // Self-refresh as the vault's own commands show it. ctl_asleep needs the DRAM in self-refresh and the sleep
  // request high at the edge before. SRE needs the request high two edges before, SRX follows exactly two
  // edges after the request is first seen low (three when a timing set is taken then), and the wake is PREA
  // tXS later and REF tRP after it. No request is taken from the SRE edge through the wake's PREA.
  function automatic void check_sleep();
    logic [3:0] command;
    int exit_edge;
    command = dfi_command;
    if (ctl_clock_request !== 1'b0) clock_request_edge = edge_count;
    if (sleep_previous && ctl_sleep_request !== 1'b1) sleep_fall_edge = edge_count;
    exit_edge = sleep_fall_edge + 2;

    if (reset_done) begin
      if (ctl_asleep === 1'b1 && !sleep_previous) fail("ctl_asleep high with ctl_sleep_request low at the edge before");
      if (ctl_asleep === 1'b1 && (!dram_sleeping || command === DFI_SRX))
        fail("ctl_asleep high with the DRAM out of self-refresh");
      if (req_ready === 1'b1 && (sleep_previous || asleep_previous))
        fail("req_ready high with ctl_sleep_request or ctl_asleep high at the edge before");
      if (req_ready === 1'b1 && command === DFI_SRE) fail("req_ready high at the SRE edge");
      if (req_ready === 1'b1 && requests_barred)
        fail($sformatf("req_ready high %0d edges after SRE, before the wake's PREA",
                       edge_count - self_refresh_entry_edge));
      if (dram_sleeping && sleep_fall_edge >= self_refresh_entry_edge - 1 && command !== DFI_SRX &&
          edge_count > exit_edge + (edge_count - clock_request_edge <= 8))
        fail($sformatf("no SRX %0d edges after ctl_sleep_request fell", edge_count - sleep_fall_edge));
      if (waking && edge_count - self_refresh_exit_edge > u_dram.timing_high[REG_TXS] && command !== DFI_PREA)
        fail($sformatf("no PREA %0d edges after the SRX of a wake", edge_count - self_refresh_exit_edge));
      if (wake_refresh_due && edge_count - wake_precharge_edge > u_dram.timing_high[REG_TRP] && command !== DFI_REF)
        fail($sformatf("no REF %0d edges after the PREA of a wake", edge_count - wake_precharge_edge));
    end

    case (command)
      DFI_SRE: begin
        if (reset_done && !sleep_two_back) fail("SRE with ctl_sleep_request low two edges before");
        dram_sleeping = 1;
        requests_barred = 1;
        self_refresh_entry_edge = edge_count;
      end
      DFI_SRX: begin
        if (!restart_pending && reset_done) begin
          if (!dram_sleeping) fail("SRX outside self-refresh and outside the restart sequence");
          else if (edge_count != exit_edge && !(edge_count == exit_edge + 1 && edge_count - clock_request_edge <= 8))
            fail($sformatf("SRX %0d edges after ctl_sleep_request fell", edge_count - sleep_fall_edge));
        end
        waking = !restart_pending;
        dram_sleeping = 0;
        self_refresh_exit_edge = edge_count;
      end
      DFI_PREA: begin
        if (waking && reset_done && edge_count - self_refresh_exit_edge < u_dram.timing_low[REG_TXS])
          fail($sformatf("PREA of a wake %0d edges after its SRX", edge_count - self_refresh_exit_edge));
        wake_refresh_due = waking;
        waking = 0;
        requests_barred = 0;
        wake_precharge_edge = edge_count;
      end
      DFI_REF: begin
        if (wake_refresh_due && reset_done && edge_count - wake_precharge_edge < u_dram.timing_low[REG_TRP])
          fail($sformatf("REF of a wake %0d edges after its PREA", edge_count - wake_precharge_edge));
        wake_refresh_due = 0;
        restart_pending = 0;
      end
      DFI_NOP: ;
      default: begin
        if (reset_done && (waking || wake_refresh_due || dram_sleeping))
          fail($sformatf("command %0d between SRE and the REF of the wake", command));
      end
    endcase
  endfunction

  function automatic void reset_sleep_tracking();
    restart_pending = 1;
    waking = 0;
    wake_refresh_due = 0;
    requests_barred = 0;
  endfunction

  function automatic void reset_bookkeeping();
    reference.reset_vault(0, 0);
    for (int i = 0; i < 512; i++) tag_live[i] = 0;
    pool_flush();
    flit_count = 0;
    vault_resets++;
  endfunction

  // every block whose write the reset cut is taken from the DRAM as it now stands
  function automatic void restart_bookkeeping();
    int vaults[$];
    logic [ADDRESS_WIDTH-1:0] addresses[$];
    if (reset_done && req_valid === 1'b1) first_cycle_accesses++;
    reference.unknown_blocks(vaults, addresses);
    foreach (addresses[i]) reference.resolve_block(0, addresses[i], u_dram.peek(addresses[i]));
  endfunction

  // every block that the vault wrote holds the last write accepted to it, with the errors injected since
  function automatic void check_dram_image();
    foreach (written_blocks[key]) begin
      logic [ADDRESS_WIDTH-1:0] address;
      address = ADDRESS_WIDTH'(key);
      if (reference.block_known(0, address) &&
          u_dram.peek(address) !== (encode_block(reference.block_value(0, address)) ^ reference.block_errors(0, address)))
        fail($sformatf("block 0x%06h in the DRAM is not the last write accepted to it", address));
    end
  endfunction

  // a write response may share its edge with the second data beat, so it is checked an edge later
  function automatic void check_write_responses();
    while (write_responses.size() != 0) begin
      logic [ADDRESS_WIDTH-1:0] address;
      address = write_responses.pop_front();
      if (written_blocks.exists(int'(address)) && written_blocks[int'(address)] > 0) written_blocks[int'(address)]--;
      else fail($sformatf("write response of block 0x%06h before its second data beat", address));
    end
  endfunction

  always @(posedge clk_v) begin
    edge_count++;
    in_reset = rst_v_n !== 1'b1;
    drain_dram_logs();
    check_write_responses();
    incoming_valid = 0;
    if (!in_reset) begin
      monitor_response();
      check_ports();
      check_sleep();
      accepted_last_edge = 0;
      accept_request();
      pool_transfer();
    end else begin
      check_ports();
      reset_sleep_tracking();
      accepted_last_edge = 0;
      if (!was_in_reset) reset_bookkeeping();
    end
    if (!in_reset && was_in_reset) restart_bookkeeping();
    was_in_reset = in_reset;
    asleep_previous = !in_reset && reset_done && ctl_asleep === 1'b1;
    sleep_two_back = sleep_previous;
    sleep_previous = ctl_sleep_request === 1'b1;
    pool_waiting = !in_reset && reset_done && pool_req_valid === 1'b1 && pool_req_ready !== 1'b1;
    pool_waiting_index = int'(pool_req_index);

    // pool data four edges after the transfer
    if (in_reset) pool_flush();
    pool_data_valid <= pipe_valid[2];
    pool_data <= pipe_valid[2] ? pipe_data[2] : random_block();
    if (pipe_valid[2]) pool_busy[pipe_index[2]] = 0;
    for (int i = 2; i > 0; i--) begin
      pipe_valid[i] = pipe_valid[i-1];
      pipe_index[i] = pipe_index[i-1];
      pipe_data[i] = pipe_data[i-1];
    end
    pipe_valid[0] = incoming_valid;
    pipe_index[0] = incoming_index;
    pipe_data[0] = pool_memory[incoming_index];

    present_next();
    req_valid <= presenting;
    req_header <= presenting ? presented_header : HEADER_WIDTH'({$urandom, $urandom});
    pool_req_ready <= !pool_hold && pool_grants != 0 && $urandom_range(99) < pool_ready_percent;

    if (edge_count % 1024 == 0) begin
      for (int t = 0; t < 512; t++) begin
        if (tag_live[t] && edge_count - tag_accept_edge[t] > REQUEST_TIMEOUT)
          fail($sformatf("tag %0d (id %0d) unanswered after %0d cycles", t, tag_id[t], REQUEST_TIMEOUT));
      end
    end
  end

  // free-running observation of the DFI and CLK_R outputs
  always @(posedge clk_v_free) begin
    if (rst_v_n === 1'b1) begin
      if (dfi_rddata_en === 1'b1) read_enable_cycles++;
      if (dfi_rddata_valid === 1'b1) read_valid_beats++;
      if (dfi_command === DFI_ACT) bank_act_edge[int'(dfi_bank)] = edge_count;
    end
  end

  always @(posedge clk_r) begin
    if (rst_r_n === 1'b1 && ctl_clock_request === 1'b1 && clock_request_previous !== 1'b1) clock_request_rises++;
    clock_request_previous <= ctl_clock_request;
    if (rst_r_n === 1'b0 && ring_reset_previous && reset_done && ring_out_valid !== 1'b0)
      fail("ring_out_valid high while rst_r_n is low");
    ring_reset_previous <= rst_r_n === 1'b0;
  end

  // the gate may stop the clock only with the DRAM in self-refresh, and a command or data enable held by a
  // stopped clock would reach the PHY in every cycle
  always @(posedge clk_v_free) begin
    if (reset_done && !gate_open && !dram_sleeping)
      fail($sformatf("CLK_V stopped with the DRAM out of self-refresh, %0d edges after SRX",
                     edge_count - self_refresh_exit_edge));
    if (reset_done && !gate_open && (dfi_command !== DFI_NOP || dfi_rddata_en !== 1'b0 || dfi_wrdata_en !== 1'b0))
      fail($sformatf("CLK_V stopped with command %0d, rddata_en %b, wrdata_en %b on the DFI", dfi_command,
                     dfi_rddata_en, dfi_wrdata_en));
  end

  // a reset of CLK_V in the cycle after a chosen command
  always @(posedge clk_v_free) begin
    if (reset_armed && rst_v_n === 1'b1 && dfi_command === reset_trigger) begin
      rst_v_n <= 1'b0;
      reset_armed = 0;
    end
  end

  // resets, driven on their own clocks

  // tasks change the vault's inputs a quarter period after an edge, because the simulator runs a '<=' in a
  // task as a blocking write, which the other processes of that edge may or may not see
  task automatic drive_vault_reset(logic value);
    @(posedge clk_v_free);
    #(clk_v_period / 4.0);
    rst_v_n = value;
  endtask

  task automatic drive_ring_reset(logic value);
    @(posedge clk_r);
    #(CLK_R_PERIOD / 4.0);
    rst_r_n = value;
  endtask

  task automatic drive_sleep_request(logic value);
    @(posedge clk_v_free);
    #(clk_v_period / 4.0);
    ctl_sleep_request = value;
  endtask

  // rst_v_n has just fallen; a request is presented in the first cycle after the reset
  task automatic hold_vault_reset(int cycles);
    repeat (cycles - 1) @(posedge clk_v_free);
    if (!presenting && send_queue.size() == 0) void'(send_write(address_of(new_row(), $urandom_range(15), 0)));
    drive_vault_reset(1'b1);
  endtask

  task automatic reset_vault_domain(int cycles);
    drive_vault_reset(1'b0);
    hold_vault_reset(cycles);
  endtask

  task automatic reset_after_command(logic [3:0] command);
    reset_trigger = command;
    reset_armed = 1;
    wait (rst_v_n === 1'b0);
    hold_vault_reset(RESET_CYCLES_V);
  endtask

  task automatic reset_ring_domain(int cycles);
    drive_ring_reset(1'b0);
    repeat (cycles - 1) @(posedge clk_r);
    drive_ring_reset(1'b1);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_v_free);
  endtask

  // waits

  task automatic wait_accepted(int id, int limit = 20000);
    int waited;
    waited = 0;
    while (!id_accepted.exists(id) && waited < limit) begin
      @(posedge clk_v_free);
      waited++;
    end
    if (!id_accepted.exists(id)) fail($sformatf("request %0d not accepted in %0d cycles", id, limit));
  endtask

  task automatic wait_completed(int id, int limit = 20000);
    int waited;
    waited = 0;
    while (!id_completed.exists(id) && waited < limit) begin
      @(posedge clk_v_free);
      waited++;
    end
    if (!id_completed.exists(id)) fail($sformatf("request %0d not answered in %0d cycles", id, limit));
  endtask

  task automatic wait_idle(int limit = 40000);
    int waited;
    waited = 0;
    while ((send_queue.size() != 0 || presenting || reference.outstanding(0) != 0 || pool_due_count != 0)
           && waited < limit) begin
      @(posedge clk_v_free);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not idle after %0d cycles: %0d queued, %0d outstanding, %0d pool fetches due", limit,
                     send_queue.size() + presenting, reference.outstanding(0), pool_due_count));
    waited = 0;
    while (ctl_empty !== 1'b1 && waited < 200) begin
      @(posedge clk_v_free);
      waited++;
    end
    if (ctl_empty !== 1'b1) fail("ctl_empty still low 200 cycles after the last response");
  endtask

  task automatic wait_block_read(logic [ADDRESS_WIDTH-1:0] address, int earlier, int limit = 5000);
    int waited;
    waited = 0;
    while ((block_reads.exists(int'(address)) ? block_reads[int'(address)] : 0) == earlier && waited < limit) begin
      @(posedge clk_v_free);
      waited++;
    end
    if (waited >= limit) fail($sformatf("no RDA of block 0x%06h in %0d cycles", address, limit));
  endtask

  function automatic int reads_of_block(logic [ADDRESS_WIDTH-1:0] address);
    return block_reads.exists(int'(address)) ? block_reads[int'(address)] : 0;
  endfunction

  function automatic int reads_of_pair(logic [ADDRESS_WIDTH-1:0] address);
    return pair_reads.exists(pair_key(address)) ? pair_reads[pair_key(address)] : 0;
  endfunction

  function automatic int bank_of(logic [ADDRESS_WIDTH-1:0] address);
    return int'(address[COLUMN_WIDTH +: BANK_WIDTH]);
  endfunction

  function automatic bit queued_before(int id, int rda_edge);
    return id_accepted.exists(id) && rda_edge - id_accept_edge[id] >= LINK_MARGIN;
  endfunction

  // DRAM timing through the ring

  int short_timing[TIMINGS] = '{6, 6, 14, 20, 2, 10, 6, 4, 6, 3, 3, 40, 400, 48};
  int other_timing[TIMINGS] = '{7, 5, 15, 21, 3, 12, 7, 5, 7, 4, 4, 44, 500, 52};
  int long_row_timing[TIMINGS] = '{9, 6, 14, 40, 2, 10, 6, 4, 6, 3, 3, 40, 400, 48};

  task automatic write_timing(int index, int value);
    u_dram.set_timing(index, value);
    u_ring.write_register(0, 8'(index), 16'(value));
  endtask

  task automatic program_timing(int values[TIMINGS]);
    for (int i = 0; i < TIMINGS; i++) write_timing(i, values[i]);
  endtask

  // the new set is in force once the handshake is over and the vault has been idle
  task automatic settle_timing();
    int waited;
    repeat (3) @(posedge clk_r);
    waited = 0;
    while (ctl_clock_request !== 1'b0 && waited < 200) begin
      @(posedge clk_r);
      waited++;
    end
    if (ctl_clock_request !== 1'b0) fail("ctl_clock_request still high 200 CLK_R cycles after a timing write");
    wait_idle();
    traffic_hold = 1;
    wait_cycles(16);
    u_dram.commit_timing();
    traffic_hold = 0;
  endtask

  task automatic read_count_register(logic [7:0] register, int expected, string what);
    logic [15:0] value;
    repeat (20) @(posedge clk_r);
    u_ring.read_register(0, register, value);
    if (int'(value) != expected) fail($sformatf("%s: register 0x%02h reads %0d, expected %0d", what, register,
                                                value, expected));
  endtask

  // traffic

  int fresh_row;

  function automatic int new_row();
    fresh_row++;
    return fresh_row;
  endfunction

  task automatic random_traffic(int requests, int rows, int write_percent, int reread_percent,
                                int sequential_percent);
    int stream_row;
    int stream_bank;
    int stream_column;
    stream_row = 0;
    stream_bank = 0;
    stream_column = 32;
    for (int n = 0; n < requests; n++) begin
      int choice;
      logic [ADDRESS_WIDTH-1:0] address;
      while (send_queue.size() >= 2) @(posedge clk_v_free);
      choice = $urandom_range(99);
      if (choice < write_percent) begin
        void'(send_write(address_of($urandom_range(rows - 1), $urandom_range(15), $urandom_range(31))));
      end else if (choice < write_percent + reread_percent && recent_reads.size() != 0) begin
        address = recent_reads[$urandom_range(recent_reads.size() - 1)];
        if ($urandom_range(1)) address[0] = ~address[0];
        void'(send_read(address));
      end else if (choice < write_percent + reread_percent + sequential_percent) begin
        if (stream_column == 32) begin
          stream_row = $urandom_range(rows - 1);
          stream_bank = $urandom_range(15);
          stream_column = 0;
        end
        void'(send_read(address_of(stream_row, stream_bank, stream_column)));
        stream_column++;
      end else begin
        void'(send_read(address_of($urandom_range(rows - 1), $urandom_range(15), $urandom_range(31))));
      end
    end
  endtask

  // a pair is read, then read again while other traffic follows, so that its halves hit
  task automatic hit_burst(int rows);
    logic [ADDRESS_WIDTH-1:0] address;
    int first;
    int second;
    address = address_of($urandom_range(rows - 1), $urandom_range(15), 2 * $urandom_range(15));
    first = send_read(address);
    second = send_read(address ^ 1);
    wait_completed(first);
    wait_completed(second);
    for (int k = 0; k < 6; k++) void'(send_read(address ^ (k % 2)));

    // a write in between invalidates the pair, and the reads after it see its data
    if ($urandom_range(3) == 0) begin
      void'(send_write(address ^ $urandom_range(1)));
      for (int k = 0; k < 2; k++) void'(send_read(address ^ (k % 2)));
    end
  endtask

  int traffic_running;

  task automatic start_traffic(int requests, int rows, int write_percent, int reread_percent,
                               int sequential_percent);
    traffic_running++;
    fork
      begin
        random_traffic(requests, rows, write_percent, reread_percent, sequential_percent);
        traffic_running--;
      end
    join_none
  endtask

  task automatic wait_traffic();
    while (traffic_running != 0) @(posedge clk_v_free);
  endtask

  // tests

  // One read per pair across the banks, so that every read misses and the data bus allows one RDA every
  // four cycles. Refresh at tREFI 1200 takes about 5% of that.
  task automatic miss_stream(int reads);
    int row;
    int start_edge;
    int start_reads;
    real cycles_per_read;
    row = new_row();
    for (int i = 0; i < reads / 256; i++) void'(new_row());
    start_edge = 0;
    start_reads = 0;
    for (int n = 0; n < reads; n++) begin
      while (send_queue.size() >= 2) @(posedge clk_v_free);
      void'(send_read(address_of(row + n / 256, n % BANKS, 2 * ((n / BANKS) % 16))));
      if (n == reads / 4) begin
        start_edge = edge_count;
        start_reads = reads_completed;
      end
    end
    cycles_per_read = real'(edge_count - start_edge) / real'(reads_completed - start_reads);
    wait_idle();
    $display("workload: miss stream at %.2f cycles per read", cycles_per_read);
    if (cycles_per_read > 4.4) fail($sformatf("miss stream at %.2f cycles per read, above 4.4", cycles_per_read));
  endtask

  // Both halves of each pair in turn, with the pairs spread over the banks so that tRC does not pace them.
  // A linked pair holds its two miss FIFO entries for 35 to 39 cycles at tRL 6 and a PHY latency of 2 to 4,
  // so five entries carry a pair every 7 to 7.8 cycles before refresh. The limit of 8.5 leaves about 9%
  // over that, and a pair whose second read looks up again takes 9.
  localparam real PAIR_CYCLES_LIMIT = 8.5;

  task automatic sequential_stream(int pairs);
    int row;
    int refreshes;
    int acts_before;
    int reads_before;
    int waited;
    int skipped;
    int seconds[$];
    real cycles_per_pair;
    row = new_row();
    skipped = pairs / 10;

    // start just after a REF
    wait_idle();
    refreshes = u_dram.refresh_count;
    waited = 0;
    while (u_dram.refresh_count == refreshes && waited < 4000) begin
      @(posedge clk_v_free);
      waited++;
    end
    if (u_dram.refresh_count == refreshes) fail("no REF ahead of the sequential stream");
    refreshes = u_dram.refresh_count;
    acts_before = u_dram.act_count;
    reads_before = u_dram.read_count;

    for (int p = 0; p < pairs; p++) begin
      logic [ADDRESS_WIDTH-1:0] block;
      block = address_of(row, p % BANKS, 2 * (p / BANKS));
      while (send_queue.size() >= 2) @(posedge clk_v_free);
      void'(send_read(block));
      while (send_queue.size() >= 2) @(posedge clk_v_free);
      seconds.push_back(send_read(block ^ 1));
    end
    foreach (seconds[p]) wait_completed(seconds[p], 4000);
    if (u_dram.refresh_count != refreshes) fail("REF inside the sequential stream's window");
    cycles_per_pair = real'(id_complete_edge[seconds[pairs-1]] - id_complete_edge[seconds[skipped]]) /
                      real'(pairs - 1 - skipped);
    wait_idle();
    $display("workload: sequential stream at %.2f cycles per pair, %0d ACT and %0d RDA for %0d pairs",
             cycles_per_pair, u_dram.act_count - acts_before, u_dram.read_count - reads_before, pairs);
    if (cycles_per_pair > PAIR_CYCLES_LIMIT)
      fail($sformatf("sequential stream at %.2f cycles per pair, above %.1f", cycles_per_pair, PAIR_CYCLES_LIMIT));
    if (u_dram.act_count - acts_before != pairs)
      fail($sformatf("%0d ACT for a sequential stream of %0d pairs", u_dram.act_count - acts_before, pairs));
    if (u_dram.read_count - reads_before != pairs)
      fail($sformatf("%0d RDA for a sequential stream of %0d pairs", u_dram.read_count - reads_before, pairs));
  endtask

  task automatic test_workload();
    int start_edge;
    int start_beats;
    real burst;
    program_timing(short_timing);
    write_timing(int'(REG_TREFI), 1200);
    settle_timing();
    request_gap_percent = 0;
    pool_ready_percent = 90;
    start_edge = edge_count;
    start_beats = read_valid_beats;
    for (int round = 0; round < 60; round++) begin
      random_traffic(40, 8, 20, 30, 30);
      hit_burst(8);
    end
    wait_idle();
    $display("workload: %0d reads, %0d writes, %0d hits checked in %0d cycles, %0d ACT, %0d REF",
             reads_completed, writes_completed, hits_checked, edge_count - start_edge, u_dram.act_count,
             u_dram.refresh_count);
    $display("workload: sustained read data %.2f bytes per cycle",
             16.0 * (read_valid_beats - start_beats) / (edge_count - start_edge));
    if (hits_checked < 100) fail($sformatf("only %0d read-buffer hits measured", hits_checked));
    if (read_enable_cycles == 0 || read_valid_beats != read_enable_cycles)
      fail($sformatf("%0d rddata_en cycles, %0d beats returned", read_enable_cycles, read_valid_beats));
    burst = 16.0 * read_valid_beats / read_enable_cycles;
    miss_stream(400);
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    $display("FIGURE burst_bytes_per_cycle %.2f", burst);
    sequential_stream(80);
  endtask

  // design review R3: the write waits for pool data while a read of the other half is queued
  task automatic ordering_r3(bit buffered_first);
    int row;
    int id;
    int reads_before;
    logic [ADDRESS_WIDTH-1:0] block6;
    logic [ADDRESS_WIDTH-1:0] block7;
    row = new_row();
    block6 = address_of(row, 3, 6);
    block7 = address_of(row, 3, 7);
    if (buffered_first) begin
      id = send_read(block6);
      wait_completed(id);
    end
    pool_hold = 1;
    reads_before = reads_of_pair(block6);
    id = send_write(block6);
    wait_accepted(id);
    wait_cycles(3);
    id = send_read(block7);
    wait_accepted(id);
    wait_cycles(120);
    if (reads_of_pair(block6) != reads_before) fail("R3: the read of B7 reached the DRAM before the write of B6");
    if (id_completed.exists(id)) fail("R3: the read of B7 was answered before the write of B6 had its data");
    pool_hold = 0;
    wait_idle();
    void'(send_read(block6));
    void'(send_read(block7));
    wait_idle();
  endtask

  // second review, case 1: a write to the partner accepted while the fill is in flight
  task automatic ordering_fill_race(int delay, bit hold_pool);
    int row;
    int bank;
    int id;
    logic [ADDRESS_WIDTH-1:0] block0;
    logic [ADDRESS_WIDTH-1:0] block1;
    row = new_row();
    bank = delay % 16;
    block0 = address_of(row, bank, 2 * (delay % 16));
    block1 = block0 ^ 1;
    id = send_read(block0);
    wait_block_read(block0, reads_of_block(block0));
    wait_cycles(delay);
    pool_hold = hold_pool;
    id = send_write(block1);
    wait_accepted(id);
    wait_cycles(30);
    pool_hold = 0;
    wait_idle();
    void'(send_read(block1));
    void'(send_read(block0));
    wait_idle();
  endtask

  // review R5: a sequential stream activates each row once per pair
  task automatic ordering_stream(int pairs);
    int row;
    int acts_before;
    int reads_before;
    row = new_row();
    acts_before = u_dram.act_count;
    reads_before = u_dram.read_count;
    for (int c = 0; c < 2 * pairs; c++) void'(send_read(address_of(row, c / 32, c % 32)));
    wait_idle();
    if (u_dram.act_count - acts_before != pairs)
      fail($sformatf("R5: %0d ACT for a sequential stream of %0d pairs", u_dram.act_count - acts_before, pairs));
    if (u_dram.read_count - reads_before != pairs)
      fail($sformatf("R5: %0d RDA for a sequential stream of %0d pairs", u_dram.read_count - reads_before, pairs));
  endtask

  task automatic ordering_both_halves();
    int row;
    logic [ADDRESS_WIDTH-1:0] block;
    row = new_row();
    block = address_of(row, 5, 10);
    void'(send_write(block));
    void'(send_write(block ^ 1));
    void'(send_read(block));
    void'(send_read(block ^ 1));
    void'(send_write(block));
    void'(send_write(block));
    void'(send_read(block ^ 1));
    void'(send_read(block));
    void'(send_read(block));
    wait_idle();
    block = address_of(row, 6, 20);
    void'(send_read(block ^ 1));
    void'(send_write(block));
    void'(send_read(block));
    void'(send_read(block ^ 1));
    void'(send_write(block ^ 1));
    void'(send_read(block ^ 1));
    wait_idle();
  endtask

  // a small set of pairs under random pool delays, so that reads, writes and fills meet
  task automatic ordering_conflicts(int requests, int banks, int columns);
    int row;
    row = new_row();
    pool_ready_percent = 30;
    for (int n = 0; n < requests; n++) begin
      logic [ADDRESS_WIDTH-1:0] block;
      while (send_queue.size() >= 2) @(posedge clk_v_free);
      block = address_of(row, $urandom_range(banks - 1), $urandom_range(columns - 1));
      if ($urandom_range(99) < 35) void'(send_write(block));
      else void'(send_read(block));
    end
    wait_idle();
    pool_ready_percent = 90;
  endtask

  // A read waits for an older write to its block in whichever queue entries the two sit. With the pool held,
  // writes to other pairs take the entries in turn from the lowest, so the write lands in one entry and the
  // read in the other, after older writes have left where the read's entry is the lower. With passing set,
  // a read of another pair follows, so that the lookup holds another pair while the two wait.
  task automatic ordering_entries(int write_entry, int read_entry, bit passing = 0);
    int row;
    int filler;
    int older[$];
    logic [ADDRESS_WIDTH-1:0] block;
    row = new_row();
    block = address_of(row, 0, 0);
    filler = 1;
    pool_grants = 0;
    for (int k = 0; k < write_entry; k++) begin
      older.push_back(send_write(address_of(row, filler % BANKS, 2 * (filler / BANKS))));
      filler++;
    end
    void'(send_write(block));
    if (read_entry < write_entry) begin
      pool_grants = write_entry;
      foreach (older[i]) wait_completed(older[i]);
      for (int k = 0; k < read_entry; k++) begin
        void'(send_write(address_of(row, filler % BANKS, 2 * (filler / BANKS))));
        filler++;
      end
    end else begin
      for (int k = write_entry + 1; k < read_entry; k++) begin
        void'(send_write(address_of(row, filler % BANKS, 2 * (filler / BANKS))));
        filler++;
      end
    end
    wait_accepted(send_read(block));
    if (passing) void'(send_read(address_of(new_row(), 8, 6)));
    wait_cycles(40);
    pool_grants = -1;
    wait_idle();
  endtask

  // The first read waits behind a read of another row in its bank, so that the second read is queued long
  // before the first one's RDA and must be linked to it.
  task automatic linked_pair(logic [ADDRESS_WIDTH-1:0] first_block, logic [ADDRESS_WIDTH-1:0] second_block,
                             bit third, string what);
    int first;
    int second;
    int acts_before;
    int pair_reads_before;
    int block_reads_before;
    wait_idle();
    acts_before = u_dram.act_count;
    pair_reads_before = reads_of_pair(first_block);
    block_reads_before = reads_of_block(first_block);
    void'(send_read(address_of(new_row(), bank_of(first_block), 31)));
    first = send_read(first_block);
    second = send_read(second_block);
    if (third) void'(send_read(second_block ^ 1));
    wait_block_read(first_block, block_reads_before);
    if (!queued_before(second, edge_count))
      fail($sformatf("%s: the second read was not queued %0d cycles ahead of the RDA", what, LINK_MARGIN));
    wait_idle();
    if (reads_of_pair(first_block) != pair_reads_before + 1)
      fail($sformatf("%s: %0d RDA for a linked pair", what, reads_of_pair(first_block) - pair_reads_before));
    if (u_dram.act_count - acts_before != 2)
      fail($sformatf("%s: %0d ACT for a linked pair and the read ahead of it", what, u_dram.act_count - acts_before));
    if (id_completed.exists(first) && id_completed.exists(second) &&
        id_response_index[second] != id_response_index[first] + 1)
      fail($sformatf("%s: the linked read's response is %0d responses after the first read's", what,
                     id_response_index[second] - id_response_index[first]));
  endtask

  // a write to the pair between the two reads rules the link out, and the second read returns its data
  task automatic linked_write_between(bit same_block, bit hold_pool);
    int second;
    int block_reads_before;
    logic [ADDRESS_WIDTH-1:0] block;
    logic [ADDRESS_WIDTH-1:0] second_block;
    wait_idle();
    block = address_of(new_row(), 4 + 2 * hold_pool + same_block, 6);
    second_block = same_block ? block : block ^ 1;
    block_reads_before = reads_of_block(block);
    void'(send_read(address_of(new_row(), bank_of(block), 31)));
    void'(send_read(block));
    pool_hold = hold_pool;
    void'(send_write(second_block));
    second = send_read(second_block);
    wait_block_read(block, block_reads_before);
    if (!queued_before(second, edge_count))
      fail($sformatf("write between: the second read was not queued %0d cycles ahead of the RDA", LINK_MARGIN));
    wait_cycles(30);
    pool_hold = 0;
    wait_idle();
  endtask

  // taken after its partner's RDA, the second read is not linked and looks the buffer up again
  task automatic read_after_rda(int delay, bit same_block);
    int second;
    int rda_edge;
    int acts_before;
    int pair_reads_before;
    logic [ADDRESS_WIDTH-1:0] block;
    wait_idle();
    block = address_of(new_row(), delay % BANKS, 2 * (delay % 16));
    acts_before = u_dram.act_count;
    pair_reads_before = reads_of_pair(block);
    void'(send_read(block));
    wait_block_read(block, reads_of_block(block));
    rda_edge = edge_count;
    wait_cycles(delay);
    second = send_read(same_block ? block : block ^ 1);
    wait_idle();
    if (!id_accepted.exists(second) || id_accept_edge[second] <= rda_edge)
      fail($sformatf("read %0d cycles after the RDA: taken before it", delay));
    if (reads_of_pair(block) != pair_reads_before + 1 || u_dram.act_count - acts_before != 1)
      fail($sformatf("read %0d cycles after the RDA: %0d ACT and %0d RDA for the pair", delay,
                     u_dram.act_count - acts_before, reads_of_pair(block) - pair_reads_before));
  endtask

  // Misses to other banks ahead of the pair hold the miss FIFO, so that the pair's RDA must wait for two
  // free entries or its second read looks up again. A younger write to the second read's block follows.
  int miss_fifo_load_max;

  task automatic linked_miss_fifo(int leading, bit same_block);
    int row;
    int first;
    int second;
    int waited;
    int act_edge;
    int earliest;
    int load;
    int leads[$];
    logic [ADDRESS_WIDTH-1:0] lead_blocks[$];
    logic [ADDRESS_WIDTH-1:0] block;
    logic [ADDRESS_WIDTH-1:0] second_block;
    wait_idle();
    row = new_row();
    block = address_of(row, BANKS - 1, 2 * leading);
    second_block = same_block ? block : block ^ 1;
    for (int k = 0; k < leading; k++) begin
      lead_blocks.push_back(address_of(row, k, 2 * k));
      leads.push_back(send_read(lead_blocks[k]));
    end
    first = send_read(block);
    second = send_read(second_block);
    void'(send_write(second_block));

    waited = 0;
    while (!(id_accepted.exists(first) && bank_act_edge[BANKS - 1] >= id_accept_edge[first]) && waited < 2000) begin
      @(posedge clk_v_free);
      waited++;
    end
    act_edge = bank_act_edge[BANKS - 1];
    wait_idle(4000);
    void'(send_read(second_block));
    wait_idle(4000);

    // entries that the leading misses held when the pair's RDA could first go
    earliest = act_edge + u_dram.timing(int'(REG_TRCD));
    foreach (lead_blocks[k]) begin
      if (block_read_edge[int'(lead_blocks[k])] + READ_BEATS > earliest)
        earliest = block_read_edge[int'(lead_blocks[k])] + READ_BEATS;
    end
    load = 0;
    foreach (leads[k]) begin
      if (block_read_edge[int'(lead_blocks[k])] <= earliest && id_complete_edge[leads[k]] > earliest + 1) load++;
    end
    if (load > miss_fifo_load_max) miss_fifo_load_max = load;
  endtask

  task automatic test_ordering();
    program_timing(short_timing);
    settle_timing();
    pool_ready_percent = 90;
    ordering_r3(0);
    ordering_r3(1);
    for (int delay = 0; delay < 24; delay++) ordering_fill_race(delay, delay % 2);
    ordering_stream(24);

    // linked reads
    for (int variant = 0; variant < 4; variant++) begin
      logic [ADDRESS_WIDTH-1:0] block;
      block = address_of(new_row(), 3 + variant, 2 * variant + 4);
      linked_pair(block, variant[0] ? block : block ^ 1, variant[1], $sformatf("linked pair %0d", variant));
    end
    for (int variant = 0; variant < 4; variant++) linked_write_between(variant[0], variant[1]);
    for (int delay = 0; delay < 16; delay++) read_after_rda(delay, delay % 3 == 0);

    // at tRL 12 a miss holds its entry long enough that misses alone fill the miss FIFO
    write_timing(int'(REG_TRL), 12);
    settle_timing();
    for (int leading = 1; leading <= 8; leading++) begin
      linked_miss_fifo(leading, 0);
      linked_miss_fifo(leading, 1);
    end
    $display("ordering: up to %0d misses held the miss FIFO when a linked pair's RDA was due", miss_fifo_load_max);
    if (miss_fifo_load_max < MISS_FIFO_ENTRIES - 1)
      fail($sformatf("at most %0d misses held the miss FIFO when a linked pair's RDA was due", miss_fifo_load_max));
    write_timing(int'(REG_TRL), short_timing[REG_TRL]);
    settle_timing();

    ordering_both_halves();
    ordering_conflicts(600, 2, 4);

    for (int write_entry = 0; write_entry < 16; write_entry++) begin
      for (int read_entry = 0; read_entry < 16; read_entry++) begin
        if (read_entry != write_entry) ordering_entries(write_entry, read_entry);
      end
    end
  endtask

  // queue picks

  // Each first read's fill installs only the partner, because the write behind it covers the first block.
  // The two waiting reads become ready to look up again as the two writes leave, two cycles apart, and a new
  // read taken in between holds both for the same turn of the request port, which must serve them one at a
  // time. The delay, counted from the first write's ACT, moves the new read over that turn.
  task automatic replay_together(int delay, bit swap);
    int row;
    int start_edge;
    int waited;
    int firsts[2];
    int waiting[2];
    logic [ADDRESS_WIDTH-1:0] blocks[2];
    wait_idle();
    row = new_row();
    blocks[0] = address_of(row, swap ? 2 : 1, 4);
    blocks[1] = address_of(row, swap ? 1 : 2, 8);
    pool_hold = 1;
    firsts[0] = send_read(blocks[0]);
    firsts[1] = send_read(blocks[1]);
    void'(send_write(blocks[0]));
    void'(send_write(blocks[1]));
    waiting[0] = send_read(blocks[0] ^ 1);
    waiting[1] = send_read(blocks[1] ^ 1);
    foreach (firsts[i]) wait_completed(firsts[i], 2000);
    foreach (waiting[i]) begin
      wait_accepted(waiting[i], 2000);
      if (id_completed.exists(waiting[i]))
        fail($sformatf("replay %0d: a read was answered before the older write to its pair left", delay));
    end
    start_edge = edge_count;
    pool_hold = 0;
    waited = 0;
    while (bank_act_edge[bank_of(blocks[0])] < start_edge && waited < 1000) begin
      @(posedge clk_v_free);
      waited++;
    end
    if (waited >= 1000) fail($sformatf("replay %0d: no ACT for the first write", delay));
    wait_cycles(delay);
    void'(send_read(address_of(new_row(), 3, 0)));
    foreach (waiting[i]) wait_completed(waiting[i], 2000);
    wait_idle();
  endtask

  // The pair sits above writes that wait for pool data, so that a linked read is tried in each queue entry.
  // Its block has a double error and is never installed, so only the link answers it without a second RDA.
  task automatic linked_behind_writes(int writes);
    int row;
    int first;
    int second;
    int pair_reads_before;
    int block_reads_before;
    logic [ADDRESS_WIDTH-1:0] block;
    wait_idle();
    row = new_row();
    block = address_of(row, BANKS - 1, 2 * (writes % 16));
    u_dram.inject(block ^ 1, writes % 4, 11, 12 + writes);
    reference.inject_error(0, block ^ 1, writes % 4, 11, 12 + writes);
    pair_reads_before = reads_of_pair(block);
    block_reads_before = reads_of_block(block);
    pool_hold = 1;
    for (int k = 0; k < writes; k++) void'(send_write(address_of(row, k % (BANKS - 2), 2 * (k / (BANKS - 2)))));
    void'(send_read(address_of(new_row(), BANKS - 1, 31)));
    first = send_read(block);
    second = send_read(block ^ 1);
    wait_block_read(block, block_reads_before);
    if (!queued_before(second, edge_count))
      fail($sformatf("linked behind %0d writes: the second read was not queued %0d cycles ahead of the RDA", writes,
                     LINK_MARGIN));
    wait_completed(second, 2000);
    if (reads_of_pair(block) != pair_reads_before + 1)
      fail($sformatf("linked behind %0d writes: %0d RDA for a linked pair", writes,
                     reads_of_pair(block) - pair_reads_before));
    if (id_completed.exists(first) && id_completed.exists(second) &&
        id_response_index[second] != id_response_index[first] + 1)
      fail($sformatf("linked behind %0d writes: the linked read's response is %0d responses after the first read's",
                     writes, id_response_index[second] - id_response_index[first]));
    pool_hold = 0;
    wait_idle();
  endtask

  // The block has a double error, so only its partner is held in the read buffer. A read of the block waits
  // behind a read of another row in its bank, and a second read of the block is queued to be linked to it.
  // A read of the partner, taken while the first read waits for its RDA, is a hit and must not be linked in
  // place of the second read. The delay moves the hit over the cycles before the RDA.
  task automatic hit_before_rda(int delay);
    int first;
    int pair_reads_before;
    logic [ADDRESS_WIDTH-1:0] block;
    wait_idle();
    block = address_of(new_row(), 6, 10);
    u_dram.inject(block, 2, 7, 9);
    reference.inject_error(0, block, 2, 7, 9);
    void'(send_read(block ^ 1));
    wait_idle();
    pair_reads_before = reads_of_pair(block);
    void'(send_read(address_of(new_row(), 6, 31)));
    first = send_read(block);
    void'(send_read(block));
    wait_accepted(first);
    wait_cycles(delay - 1);
    void'(send_read(block ^ 1));
    wait_idle();
    if (reads_of_pair(block) != pair_reads_before + 1)
      fail($sformatf("hit %0d cycles after a miss of its partner: %0d RDA for the pair", delay,
                     reads_of_pair(block) - pair_reads_before));
  endtask

  task automatic test_queue();
    program_timing(short_timing);
    settle_timing();
    request_gap_percent = 0;
    pool_ready_percent = 100;
    for (int delay = 0; delay < 12; delay++) begin
      replay_together(delay, delay % 2);
      if (errors != 0) return;
    end
    for (int writes = 0; writes < 14; writes++) begin
      linked_behind_writes(writes);
      if (errors != 0) return;
    end
    for (int delay = 3; delay < 30; delay++) begin
      hit_before_rda(delay);
      if (errors != 0) return;
    end
    pool_ready_percent = 90;
    for (int write_entry = 0; write_entry < 16; write_entry++) begin
      for (int read_entry = 0; read_entry < 16; read_entry++) begin
        if (read_entry != write_entry) ordering_entries(write_entry, read_entry, 1);
      end
      if (errors != 0) return;
    end
  endtask

  // ECC

  task automatic test_ecc();
    int row;
    int id;
    int reads_before;
    logic [ADDRESS_WIDTH-1:0] block;
    program_timing(short_timing);
    settle_timing();
    u_ring.write_register(0, REG_ECC_CORRECTED, 16'h0);
    read_count_register(REG_ECC_CORRECTED, 0, "cleared count");
    read_count_register(REG_ECC_UNCORRECTABLE, 0, "cleared count");

    // single errors in data and check bits of the requested block
    row = new_row();
    for (int w = 0; w < 4; w++) begin
      block = address_of(row, w, 2 * w);
      u_dram.inject(block, w, 9 + 13 * w);
      reference.inject_error(0, block, w, 9 + 13 * w);
      void'(send_read(block));
    end
    block = address_of(row, 4, 0);
    u_dram.inject(block, 1, 64 + 3);
    reference.inject_error(0, block, 1, 64 + 3);
    void'(send_read(block));
    block = address_of(row, 5, 0);
    u_dram.inject(block, 2, 71);
    reference.inject_error(0, block, 2, 71);
    void'(send_read(block));
    wait_idle();
    read_count_register(REG_ECC_CORRECTED, 6, "six single errors");
    read_count_register(REG_ECC_UNCORRECTABLE, 0, "six single errors");

    // double errors: returned as read, flagged, and fetched again on the next read
    row = new_row();
    block = address_of(row, 0, 4);
    u_dram.inject(block, 3, 5, 40);
    reference.inject_error(0, block, 3, 5, 40);
    void'(send_read(block));
    wait_idle();
    reads_before = reads_of_block(block);
    void'(send_read(block));
    wait_idle();
    if (reads_of_block(block) != reads_before + 1) fail("a block with a double error was answered without a DRAM read");
    block = address_of(row, 1, 8);
    u_dram.inject(block, 0, 2, 68);
    reference.inject_error(0, block, 0, 2, 68);
    void'(send_read(block));
    wait_idle();
    read_count_register(REG_ECC_UNCORRECTABLE, 3, "three double errors");
    u_ring.write_register(0, REG_ECC_UNCORRECTABLE, 16'h1234);
    read_count_register(REG_ECC_CORRECTED, 0, "count after a clear");
    read_count_register(REG_ECC_UNCORRECTABLE, 0, "count after a clear");

    // R9: a double error in the partner is never installed
    row = new_row();
    block = address_of(row, 2, 12);
    u_dram.inject(block ^ 1, 1, 17, 18);
    reference.inject_error(0, block ^ 1, 1, 17, 18);
    void'(send_read(block));
    wait_idle();
    reads_before = reads_of_pair(block);
    void'(send_read(block ^ 1));
    wait_idle();
    if (reads_of_pair(block) != reads_before + 1) fail("R9: the partner with a double error was answered from the read buffer");

    // a single error in the partner is installed corrected
    block = address_of(row, 3, 14);
    u_dram.inject(block ^ 1, 2, 33);
    reference.inject_error(0, block ^ 1, 2, 33);
    void'(send_read(block));
    wait_idle();
    void'(send_read(block ^ 1));
    wait_idle();

    // second review, case 3: the waiting read of the other half, taken after the RDA so that it is not
    // linked, gets its answer from the DRAM
    for (int variant = 0; variant < 4; variant++) begin
      row = new_row();
      block = address_of(row, 6 + variant, 2 * variant);
      if (variant < 2) begin
        u_dram.inject(block ^ 1, variant, 50, 51 + variant);
        reference.inject_error(0, block ^ 1, variant, 50, 51 + variant);
      end
      reads_before = reads_of_pair(block);
      id = reads_of_block(block);
      void'(send_read(block));
      if (variant < 2) wait_block_read(block, id);
      void'(send_read(block ^ 1));
      if (variant >= 2) begin
        pool_hold = variant == 3;
        void'(send_write(block ^ 1));
        void'(send_read(block ^ 1));
      end
      wait_cycles(60);
      pool_hold = 0;
      wait_idle();
      if (variant < 2 && reads_of_pair(block) != reads_before + 2)
        fail($sformatf("case 3: %0d DRAM reads for a read that waited on a fill with a double error",
                       reads_of_pair(block) - reads_before));
    end

    // a single error at every data and check bit position of both words of a beat
    row = new_row();
    for (int k = 0; k < 36; k++) begin
      block = address_of(row, k % BANKS, 2 * (k / BANKS));
      for (int w = 0; w < 4; w++) begin
        u_dram.inject(block, w, 2 * k + w / 2);
        reference.inject_error(0, block, w, 2 * k + w / 2);
      end
      void'(send_read(block));
    end
    wait_idle();
    read_buffer_replacement();

    // hits that meet an install into their own entry, at PHY latencies 2 and 4
    request_gap_percent = 0;
    for (int latency = 2; latency <= 4; latency += 2) begin
      foreach (install_holds[h]) begin
        for (int padding = 0; padding < 14; padding++) begin
          hit_meets_install(latency, install_holds[h], padding, 0);
          hit_meets_install(latency, install_holds[h], padding, 1);
        end
      end
    end
    u_dram.fixed_latency = 0;
    request_gap_percent = 10;

    // a linked read takes its own block's flags from the fill
    for (int variant = 0; variant < 5; variant++) begin
      logic [ADDRESS_WIDTH-1:0] second;
      block = address_of(new_row(), 10 + variant, 2 * variant);
      second = variant == 4 ? block : block ^ 1;
      case (variant)
        0: begin
          u_dram.inject(block, 0, 6, 60);
          reference.inject_error(0, block, 0, 6, 60);
        end
        1: begin
          u_dram.inject(second, 3, 44);
          reference.inject_error(0, second, 3, 44);
        end
        2: begin
          u_dram.inject(block, 1, 70);
          reference.inject_error(0, block, 1, 70);
        end
        3: begin
          u_dram.inject(second, 2, 30, 31);
          reference.inject_error(0, second, 2, 30, 31);
        end
        default: begin
          u_dram.inject(block, 1, 12, 13);
          reference.inject_error(0, block, 1, 12, 13);
        end
      endcase
      linked_pair(block, second, 0, $sformatf("linked read, ECC case %0d", variant));
    end
  endtask

  // Each DRAM read takes two round-robin entries, requested block first, and a block with a double error
  // leaves its entry empty. Once the buffer has gone round, a read of the bad partner of a held block takes
  // the oldest entry and refills the held block in its own entry, and the next reads replace the entries
  // after it. The eleven entries that one pass takes move the refill through every entry over six passes.
  task automatic read_buffer_replacement();
    for (int pass = 0; pass < READ_BUFFER_ENTRIES; pass++) begin
      int row;
      logic [ADDRESS_WIDTH-1:0] refilled;
      logic [ADDRESS_WIDTH-1:0] held[$];
      row = new_row();
      refilled = address_of(row, 1, 0);
      u_dram.inject(refilled ^ 1, 0, 3, 4);
      reference.inject_error(0, refilled ^ 1, 0, 3, 4);
      for (int pair = 0; pair < READ_BUFFER_ENTRIES / 2; pair++) begin
        void'(send_read(address_of(row, pair, 0)));
        wait_idle();
      end
      void'(send_read(refilled ^ 1));
      wait_idle();
      held.push_back(address_of(row, 0, 1));
      held.push_back(refilled);
      for (int pair = 2; pair < READ_BUFFER_ENTRIES / 2; pair++) begin
        held.push_back(address_of(row, pair, 0));
        held.push_back(address_of(row, pair, 1));
      end
      expect_hits(held, "after a refill in place");
      void'(held.pop_front());
      void'(held.pop_front());
      void'(held.pop_front());
      for (int pair = 0; pair < 2; pair++) begin
        void'(send_read(address_of(row, 8 + pair, 0)));
        wait_idle();
        held.push_back(address_of(row, 8 + pair, 0));
        held.push_back(address_of(row, 8 + pair, 1));
      end
      expect_hits(held, "after replacement");
    end
  endtask

  // The block is read, then enough other pairs that the next install targets the block's entry again. A miss
  // follows, then padding hits of the partner and six hits of the block, each as soon as the port takes it, so
  // that at some paddings a hit looks the block up in the cycle in which the miss's fill picks the block's
  // entry. Reads are taken three cycles apart, so the first hit is held back by 0, 3 or 4 edges to bring each
  // phase of that spacing against the fill. One single error sits in the block or in the fill, and every hit
  // must carry its own block's corrected flag.
  int install_holds[3] = '{0, 3, 4};

  task automatic hit_meets_install(int latency, int hold, int padding, bit error_in_fill);
    int row;
    logic [ADDRESS_WIDTH-1:0] block;
    logic [ADDRESS_WIDTH-1:0] fill;
    logic [ADDRESS_WIDTH-1:0] damaged;
    wait_idle();
    u_dram.fixed_latency = latency;
    row = new_row();
    block = address_of(row, 1, 4);
    fill = address_of(row, 2, 8);
    damaged = error_in_fill ? fill : block;
    u_dram.inject(damaged, padding % 4, 5 + padding);
    reference.inject_error(0, damaged, padding % 4, 5 + padding);
    void'(send_read(block));
    wait_idle();
    for (int pair = 1; pair < READ_BUFFER_ENTRIES / 2; pair++) begin
      void'(send_read(address_of(row, 2 + pair, 2 * pair)));
      wait_idle();
    end
    void'(send_read(fill));
    for (int k = 0; k < padding + 6; k++) begin
      void'(send_read(k < padding ? block ^ 1 : block));
      if (k == 0) send_queue[$].hold = hold;
    end
    wait_idle();
  endtask

  task automatic expect_hits(logic [ADDRESS_WIDTH-1:0] blocks[$], string when);
    int reads_before;
    reads_before = u_dram.read_count;
    foreach (blocks[i]) void'(send_read(blocks[i]));
    wait_idle();
    if (u_dram.read_count != reads_before)
      fail($sformatf("%0d of %0d buffered blocks read from the DRAM %s", u_dram.read_count - reads_before,
                     blocks.size(), when));
  endtask

  // refresh and resets

  task automatic reset_in_traffic(bit ring_too, int delay);
    start_traffic(60, 4, 25, 20, 20);
    wait_cycles(delay);
    if (ring_too) begin
      fork
        reset_ring_domain(RESET_CYCLES_R);
        reset_vault_domain(RESET_CYCLES_V);
      join
      note_ring_reset();
    end else begin
      reset_vault_domain(RESET_CYCLES_V);
    end
    wait_traffic();
    wait_idle();
  endtask

  task automatic restore_timing();
    program_timing(short_timing);
    settle_timing();
  endtask

  // the ring registers hold their reset values; the vault takes them with the next copy
  function automatic void note_ring_reset();
    for (int i = 0; i < TIMINGS; i++) u_dram.set_timing(i, u_dram.reset_timing(i));
  endfunction

  // the restart runs on the reset values, then the vault reloads the set held by its ring node
  task automatic settle_after_vault_reset();
    int waited;
    waited = 0;
    while ((rst_v_n !== 1'b1 || u_dram.restart_step != 0) && waited < 5000) begin
      @(posedge clk_v_free);
      waited++;
    end
    if (waited >= 5000) fail("restart sequence not finished 5000 cycles after the reset");
    wait_cycles(RESET_TRFC);
    settle_timing();
  endtask

  task automatic inject_single_error_and_read();
    logic [ADDRESS_WIDTH-1:0] block;
    block = address_of(new_row(), 9, 5);
    u_dram.inject(block, 2, 20);
    reference.inject_error(0, block, 2, 20);
    void'(send_read(block));
    wait_idle();
    recent_reads.delete();
  endtask

  task automatic test_refresh_reset();
    int refreshes;
    int start_edge;
    int row;
    program_timing(short_timing);
    settle_timing();

    // refresh under traffic at tREFI 400
    refreshes = u_dram.refresh_count;
    start_edge = edge_count;
    random_traffic(600, 8, 20, 20, 30);
    wait_idle();
    wait_cycles(1000);
    if (u_dram.refresh_count - refreshes < (edge_count - start_edge) / 800 - 1)
      fail($sformatf("%0d REF in %0d cycles at tREFI 400", u_dram.refresh_count - refreshes, edge_count - start_edge));

    // R7: reset in the cycle after REF, and in the cycle after ACT; the ECC counts clear
    inject_single_error_and_read();
    read_count_register(REG_ECC_CORRECTED, 1, "one single error");
    start_traffic(60, 4, 30, 10, 20);
    reset_after_command(DFI_REF);
    wait_traffic();
    wait_idle();
    settle_after_vault_reset();
    read_count_register(REG_ECC_CORRECTED, 0, "count after a CLK_V reset");
    start_traffic(60, 4, 30, 10, 20);
    wait_cycles(50);
    reset_after_command(DFI_ACT);
    wait_traffic();
    wait_idle();
    settle_after_vault_reset();

    // each reset alone and both together in mid-traffic, at the minimum length, from random points
    for (int n = 0; n < 2; n++) begin
      reset_in_traffic(0, $urandom_range(200, 20));
      settle_after_vault_reset();
    end
    reset_in_traffic(1, $urandom_range(200, 20));
    settle_after_vault_reset();
    restore_timing();
    start_traffic(80, 4, 25, 20, 20);
    wait_cycles($urandom_range(150, 20));
    reset_ring_domain(RESET_CYCLES_R);
    wait_traffic();
    wait_idle();
    check_reset_timing_registers();
    restore_timing();

    // a CLK_V reset in each CLK_R cycle of a timing copy
    for (int offset = 0; offset < 8; offset++) begin
      start_traffic(30, 4, 25, 20, 20);
      fork
        write_timing(int'(REG_TRCD), offset % 2 ? 7 : 6);
        begin
          repeat (offset + 1) @(posedge clk_r);
          reset_vault_domain(RESET_CYCLES_V);
        end
      join
      wait_traffic();
      wait_idle();
      settle_after_vault_reset();
    end

    // and in each CLK_R cycle of a count clear
    for (int offset = 0; offset < 8; offset++) begin
      inject_single_error_and_read();
      fork
        u_ring.write_register(0, REG_ECC_CORRECTED, 16'h0);
        begin
          repeat (offset + 1) @(posedge clk_r);
          reset_vault_domain(RESET_CYCLES_V);
        end
      join
      wait_idle();
      settle_after_vault_reset();
      read_count_register(REG_ECC_CORRECTED, 0, "count after a clear cut by a CLK_V reset");
    end

    // second review, case 6: a CLK_V reset while the DRAM is in self-refresh, once woken after it and
    // once left asleep
    for (int variant = 0; variant < 2; variant++) begin
      void'(send_write(address_of(new_row(), 1, 1)));
      wait_idle();
      drive_sleep_request(1'b1);
      wait_asleep(1);
      gate_may_close = 1;
      wait_cycles(200);
      if (!u_dram.self_refresh) fail("case 6: the DRAM is not in self-refresh before the reset");
      fork
        reset_vault_domain(RESET_CYCLES_V);
        begin
          wait_cycles(10);
          if (variant == 0) drive_sleep_request(1'b0);
        end
      join
      if (variant == 1) begin
        wait_asleep(1, 3000);
        if (!u_dram.self_refresh) fail("case 6: asleep again after the restart without self-refresh");
        wait_cycles(500);
        gate_may_close = 0;
        wait_cycles(4);
        drive_sleep_request(1'b0);
        wait_asleep(0);
      end
      gate_may_close = 0;
      wait_cycles(20);
      if (u_dram.self_refresh) fail("case 6: the DRAM is still in self-refresh after the reset");
      row = new_row();
      void'(send_write(address_of(row, 2, 2)));
      void'(send_read(address_of(row, 2, 2)));
      void'(send_read(address_of(row, 2, 3)));
      wait_idle();
      settle_after_vault_reset();
    end
    random_traffic(100, 4, 25, 20, 20);
    wait_idle();
    if (first_cycle_accesses != vault_resets)
      fail($sformatf("%0d of %0d CLK_V resets had a request in their first cycle", first_cycle_accesses,
                     vault_resets));
  endtask

  task automatic check_reset_timing_registers();
    logic [15:0] value;
    for (int i = 0; i < TIMINGS; i++) begin
      u_ring.read_register(0, 8'(i), value);
      if (int'(value) != u_dram.reset_timing(i))
        fail($sformatf("register 0x%02h reads %0d after a CLK_R reset, reset value %0d", i, value,
                       u_dram.reset_timing(i)));
    end
  endtask

  // sleep and wake

  task automatic wait_asleep(bit level, int limit = 5000);
    int waited;
    waited = 0;
    while (ctl_asleep !== level && waited < limit) begin
      @(posedge clk_v_free);
      waited++;
    end
    if (ctl_asleep !== level) fail($sformatf("ctl_asleep not %0d after %0d cycles", level, limit));
  endtask

  task automatic sleep_and_wake(int traffic, int asleep_cycles, bit ring_while_gated);
    int entries;
    int exits;
    int id;
    int row;
    logic [15:0] value;
    if (ring_while_gated) begin
      inject_single_error_and_read();
      corrected_expected++;
    end
    entries = u_dram.self_refresh_entry_count;
    exits = u_dram.self_refresh_exit_count;
    if (traffic > 0) begin
      random_traffic(traffic, 4, 25, 20, 30);
      wait_cycles($urandom_range(10));
    end
    traffic_hold = 1;
    drive_sleep_request(1'b1);
    wait_asleep(1);
    if (reference.outstanding(0) != 0 || pool_due_count != 0) fail("ctl_asleep before every request was answered");
    if (!u_dram.self_refresh) fail("ctl_asleep without self-refresh");
    if (u_dram.self_refresh_entry_count != entries + 1)
      fail($sformatf("%0d SRE for one sleep request", u_dram.self_refresh_entry_count - entries));
    if (ctl_empty !== 1'b1) fail("ctl_empty low while asleep");
    gate_may_close = 1;
    wait_cycles(asleep_cycles / 2);
    // the count must be current without waiting for a snapshot
    if (ring_while_gated) begin
      u_ring.read_register(0, REG_ECC_CORRECTED, value);
      if (int'(value) != corrected_expected)
        fail($sformatf("corrected count %0d while gated, expected %0d", value, corrected_expected));
      write_timing(int'(REG_TREFI), 400);
      repeat (4) @(posedge clk_r);
    end
    wait_cycles(asleep_cycles / 2);
    if (!u_dram.self_refresh) fail("self-refresh left while asleep");

    // the gate opens before the request falls
    gate_may_close = 0;
    wait_cycles(4);
    drive_sleep_request(1'b0);
    wait_asleep(0);
    wait_cycles(4);
    if (u_dram.self_refresh_exit_count != exits + 1)
      fail($sformatf("%0d SRX for one wake", u_dram.self_refresh_exit_count - exits));
    traffic_hold = 0;
    row = new_row();
    id = send_read(address_of(row, 7, 3));
    void'(send_write(address_of(row, 7, 2)));
    void'(send_read(address_of(row, 7, 2)));
    wait_idle();
  endtask

  // The request falls for low_edges edges, so that SRX goes out, and returns while the wake waits out tXS or
  // just after its PREA. The gate may close whenever ctl_asleep and the request are both high, so the vault
  // must finish the wake and enter self-refresh again before it reports asleep.
  task automatic sleep_again_in_wake(int low_edges);
    int entries;
    int exits;
    int refreshes;
    int stopped_edge;
    int row;
    wait_idle();
    traffic_hold = 1;
    entries = u_dram.self_refresh_entry_count;
    exits = u_dram.self_refresh_exit_count;
    drive_sleep_request(1'b1);
    wait_asleep(1);
    gate_may_close = 1;
    wait_cycles(40);
    refreshes = u_dram.refresh_count;
    drive_sleep_request(1'b0);
    wait_cycles(low_edges - 1);
    drive_sleep_request(1'b1);

    // 2 x tREFI with the request high, long enough for a vault stopped outside self-refresh to miss a REF
    wait_cycles(2 * u_dram.timing(int'(REG_TREFI)) + u_dram.timing(int'(REG_TXS)) + 100);
    stopped_edge = edge_count;
    wait_cycles(8);
    if (edge_count != stopped_edge)
      fail($sformatf("sleep again %0d edges into a wake: the clock still runs", low_edges));
    if (!u_dram.self_refresh) fail($sformatf("sleep again %0d edges into a wake: DRAM out of self-refresh", low_edges));
    if (u_dram.self_refresh_exit_count != exits + 1 || u_dram.self_refresh_entry_count != entries + 2)
      fail($sformatf("sleep again %0d edges into a wake: %0d SRE and %0d SRX", low_edges,
                     u_dram.self_refresh_entry_count - entries, u_dram.self_refresh_exit_count - exits));
    if (u_dram.refresh_count != refreshes + 1)
      fail($sformatf("sleep again %0d edges into a wake: %0d REF between the two SRE", low_edges,
                     u_dram.refresh_count - refreshes));

    gate_may_close = 0;
    wait_cycles(4);
    drive_sleep_request(1'b0);
    wait_cycles(u_dram.timing(int'(REG_TXS)) + 8);
    traffic_hold = 0;
    row = new_row();
    void'(send_read(address_of(row, 4, 9)));
    void'(send_write(address_of(row, 4, 9)));
    void'(send_read(address_of(row, 4, 8)));
    wait_idle();
  endtask

  // The request is high at one edge only, with the vault idle and a read presented from the next edge. When SRE
  // goes out it is decided on that edge, and the read must wait for the end of the wake.
  int single_edge_entries;

  task automatic sleep_for_one_edge(int delay);
    int entries;
    int id;
    wait_idle();
    wait_cycles(delay);
    entries = u_dram.self_refresh_entry_count;
    @(posedge clk_v_free);
    #(clk_v_period / 4.0);
    ctl_sleep_request = 1'b1;
    id = send_read(address_of(new_row(), delay % BANKS, 2 * (delay % 16)));
    @(posedge clk_v_free);
    #(clk_v_period / 4.0);
    ctl_sleep_request = 1'b0;
    wait_completed(id);
    wait_idle();
    if (u_dram.self_refresh_entry_count != entries) single_edge_entries++;
  endtask

  int corrected_expected;
  int rewake_low_edges[] = '{1, 2, 3, 4, 6, 10, 17, 29, 40, 46, 47, 48, 49, 60};

  task automatic test_gating();
    program_timing(short_timing);
    settle_timing();
    u_ring.write_register(0, REG_ECC_CORRECTED, 16'h0);
    corrected_expected = 0;
    sleep_and_wake(200, 2000, 0);
    sleep_and_wake(0, 1000, 1);
    settle_timing();
    sleep_and_wake(150, 3000, 1);
    settle_timing();

    // a request withdrawn early must leave the vault serving
    random_traffic(40, 4, 25, 20, 30);
    drive_sleep_request(1'b1);
    wait_cycles(2);
    drive_sleep_request(1'b0);
    random_traffic(60, 4, 25, 20, 30);
    wait_idle();
    wait_cycles(500);
    if (ctl_asleep !== 1'b0) fail("ctl_asleep high after a withdrawn sleep request");
    if (u_dram.self_refresh) fail("DRAM left in self-refresh after a withdrawn sleep request");

    // a request that returns during the wake
    foreach (rewake_low_edges[i]) sleep_again_in_wake(rewake_low_edges[i]);

    // a request at one edge, with a read behind it
    request_gap_percent = 0;
    single_edge_entries = 0;
    for (int delay = 0; delay < 24; delay++) sleep_for_one_edge(delay);
    $display("gating: %0d of 24 single-edge sleep requests gave SRE", single_edge_entries);
    if (single_edge_entries < 12)
      fail($sformatf("only %0d of 24 single-edge sleep requests gave SRE", single_edge_entries));
    request_gap_percent = 10;
  endtask

  // register ring

  logic [7:0] unknown_registers[5] = '{8'h0E, 8'h0F, 8'h12, 8'h40, 8'hFF};

  localparam int COPY_LIMIT_R = 64;

  // A pending set stops new activates, so the vault must take it once the rows already open are done, a
  // few hundred CLK_V cycles at most. The copy is written just after a REF at tREFI 3120, with reads and
  // writes to new rows in every bank queued, so a copy that waits for the next refresh keeps
  // ctl_clock_request high for about 390 CLK_R cycles.
  task automatic copy_under_backlog(int trcd);
    int row;
    int refreshes;
    int rises;
    int held;
    int waited;
    write_timing(int'(REG_TREFI), RESET_TREFI);
    settle_timing();
    refreshes = u_dram.refresh_count;
    waited = 0;
    while (u_dram.refresh_count == refreshes && waited < 2 * RESET_TREFI) begin
      @(posedge clk_v_free);
      waited++;
    end
    if (u_dram.refresh_count == refreshes) fail($sformatf("no REF in %0d cycles at tREFI %0d", waited, RESET_TREFI));

    row = new_row();
    void'(new_row());
    for (int k = 0; k < 64; k++) begin
      if (k % 2) void'(send_write(address_of(row + 1, k % BANKS, 2 * (k / BANKS))));
      else void'(send_read(address_of(row, k % BANKS, 2 * (k / BANKS))));
    end
    wait_cycles(60);
    held = requests_held();
    rises = clock_request_rises;
    write_timing(int'(REG_TRCD), trcd);
    waited = 0;
    while ((clock_request_rises == rises || ctl_clock_request !== 1'b0) && waited < 8 * COPY_LIMIT_R) begin
      @(posedge clk_r);
      waited++;
    end
    if (held < 8) fail($sformatf("only %0d requests held when the copy was written", held));
    if (waited > COPY_LIMIT_R)
      fail($sformatf("copy under a backlog taken %0d CLK_R cycles after its acknowledge, limit %0d",
                     waited, COPY_LIMIT_R));
    $display("ring: copy under a backlog of %0d requests taken %0d CLK_R cycles after its acknowledge", held, waited);
    wait_idle();
    restore_timing();
  endtask

  task automatic test_ring();
    logic [15:0] value;
    int rises;
    int row;
    int mask;
    for (int i = 0; i < TIMINGS; i++) begin
      u_ring.read_register(0, 8'(i), value);
      if (int'(value) != u_dram.reset_timing(i))
        fail($sformatf("register 0x%02h reads %0d out of reset, expected %0d", i, value, u_dram.reset_timing(i)));
    end

    // field widths, then the programmed set
    rises = clock_request_rises;
    for (int i = 0; i < TIMINGS; i++) begin
      mask = (1 << u_dram.field_width(i)) - 1;
      write_timing(i, 16'hFFFF);
      u_ring.read_register(0, 8'(i), value);
      if (int'(value) != mask) fail($sformatf("register 0x%02h reads 0x%04h after writing 0xFFFF", i, value));
    end
    program_timing(short_timing);
    for (int i = 0; i < TIMINGS; i++) begin
      u_ring.read_register(0, 8'(i), value);
      if (int'(value) != short_timing[i]) fail($sformatf("register 0x%02h reads %0d, wrote %0d", i, value,
                                                         short_timing[i]));
    end
    settle_timing();
    if (clock_request_rises == rises) fail("ctl_clock_request never rose for the timing writes");

    // unknown registers
    foreach (unknown_registers[i]) begin
      logic [7:0] register;
      register = unknown_registers[i];
      u_ring.write_register(0, register, 16'hA5C3);
      u_ring.read_register(0, register, value);
      if (value != 0) fail($sformatf("unknown register 0x%02h reads 0x%04h", register, value));
    end

    // a lone word is not a frame and changes nothing
    u_ring.lone_word({RING_WRITE, 6'd0, REG_TRCD});
    u_ring.read_register(0, REG_TRCD, value);
    if (int'(value) != short_timing[REG_TRCD]) fail($sformatf("a lone ring word changed tRCD to %0d", value));

    // frames for other nodes pass with one hop less; acknowledges and responses pass unchanged
    u_ring.pass_frame(RING_READ, 1, REG_TRCD, 16'h1111);
    u_ring.pass_frame(RING_WRITE, 5, REG_TRP, 16'h2222);
    u_ring.pass_frame(RING_WRITE_ACK, 0, REG_TRAS, 16'h3333);
    u_ring.pass_frame(RING_READ_RESPONSE, 0, REG_TRC, 16'h4444);
    u_ring.read_register(0, REG_TRP, value);
    if (int'(value) != short_timing[REG_TRP]) fail("a write for another node changed tRP");

    // ECC counts
    row = new_row();
    u_dram.inject(address_of(row, 0, 0), 0, 7);
    reference.inject_error(0, address_of(row, 0, 0), 0, 7);
    void'(send_read(address_of(row, 0, 0)));
    u_dram.inject(address_of(row, 1, 0), 0, 7, 8);
    reference.inject_error(0, address_of(row, 1, 0), 0, 7, 8);
    void'(send_read(address_of(row, 1, 0)));
    wait_idle();
    recent_reads.delete();
    read_count_register(REG_ECC_CORRECTED, 1, "one single error");
    read_count_register(REG_ECC_UNCORRECTABLE, 1, "one double error");
    u_ring.write_register(0, REG_ECC_CORRECTED, 16'h0);
    read_count_register(REG_ECC_CORRECTED, 0, "count after a clear");
    read_count_register(REG_ECC_UNCORRECTABLE, 0, "count after a clear");

    // updates in mid-traffic, alternating two sets
    for (int round = 0; round < 4; round++) begin
      start_traffic(150, 8, 20, 20, 30);
      wait_cycles(30);
      program_timing(round % 2 ? short_timing : other_timing);
      wait_traffic();
      settle_timing();
    end
    copy_under_backlog(7);

    // a tRC well above tRCD + tRTP + tRP, with reads in turn to the rows of two banks
    program_timing(long_row_timing);
    settle_timing();
    row = new_row();
    void'(new_row());
    for (int k = 0; k < 32; k++) void'(send_read(address_of(row + k % 4 / 2, k % 2, 2 * (k / 4))));
    random_traffic(100, 8, 20, 20, 30);
    wait_idle();
    program_timing(short_timing);
    settle_timing();

    // CLK_R reset alone in mid-traffic; the vault keeps its CLK_V copy and its ECC counts
    inject_single_error_and_read();
    start_traffic(150, 8, 20, 20, 30);
    wait_cycles(40);
    fork
      reset_ring_domain(RESET_CYCLES_R);
      begin
        repeat (2) @(posedge clk_r);
        u_ring.lost_frame(RING_WRITE, 0, REG_TRL, 16'd9);
      end
    join
    fork
      reset_ring_domain(RESET_CYCLES_R);
      begin
        repeat (RESET_CYCLES_R - 1) @(posedge clk_r);
        u_ring.read_register(0, REG_TRCD, value);
        if (int'(value) != RESET_TRCD)
          fail($sformatf("tRCD reads %0d in the first cycle after a CLK_R reset", value));
      end
    join
    wait_traffic();
    wait_idle();
    check_reset_timing_registers();
    read_count_register(REG_ECC_CORRECTED, 1, "count after a CLK_R reset");
    random_traffic(100, 8, 20, 20, 30);
    wait_idle();

    // one write now copies the reset values with it
    for (int i = 0; i < TIMINGS; i++) u_dram.set_timing(i, u_dram.reset_timing(i));
    write_timing(int'(REG_TREFI), 600);
    settle_timing();
    random_traffic(100, 8, 20, 20, 30);
    wait_idle();
    restore_timing();
    random_traffic(100, 8, 20, 20, 30);
    wait_idle();

    // a CLK_R reset in each cycle of a timing copy leaves the old or the new set
    for (int offset = 0; offset < 8; offset++) begin
      logic [15:0] ignored;
      bit returned;
      start_traffic(30, 4, 25, 20, 20);
      u_dram.set_timing(int'(REG_TRL), offset % 2 ? 7 : 6);
      fork
        u_ring.access(RING_WRITE, 0, REG_TRL, 16'(offset % 2 ? 7 : 6), ignored, returned);
        begin
          repeat (offset + 1) @(posedge clk_r);
          reset_ring_domain(RESET_CYCLES_R);
        end
      join
      note_ring_reset();
      wait_traffic();
      wait_idle();
      restore_timing();
    end

    // a CLK_R reset in each cycle of a count clear leaves the counts cleared or as they were
    for (int offset = 0; offset < 8; offset++) begin
      logic [15:0] count_before;
      logic [15:0] ignored;
      logic [15:0] value;
      bit returned;
      inject_single_error_and_read();
      repeat (20) @(posedge clk_r);
      u_ring.read_register(0, REG_ECC_CORRECTED, count_before);
      fork
        u_ring.access(RING_WRITE, 0, REG_ECC_UNCORRECTABLE, 16'h0, ignored, returned);
        begin
          repeat (offset + 1) @(posedge clk_r);
          reset_ring_domain(RESET_CYCLES_R);
        end
      join
      repeat (20) @(posedge clk_r);
      u_ring.read_register(0, REG_ECC_CORRECTED, value);
      if (value != 0 && value != count_before)
        fail($sformatf("corrected count %0d after a clear cut by a CLK_R reset, %0d before", value, count_before));
      note_ring_reset();
      restore_timing();
    end
    random_traffic(100, 8, 20, 20, 30);
    wait_idle();
  endtask

  // run

  initial begin
    #(2_000_000);
    $display("BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

  initial begin
    reference = new();
    errors = 0;
    edge_count = 0;
    reset_done = 0;
    was_in_reset = 1;
    vault_resets = 0;
    next_id = 0;
    next_tag = 9'd0;
    presenting = 0;
    traffic_hold = 0;
    request_gap_percent = 10;
    last_read_accept = -100;
    accepted_last_edge = 0;
    pool_due_count = 0;
    pool_search = 0;
    incoming_index = 0;
    pool_hold = 0;
    pool_grants = -1;
    pool_ready_percent = 90;
    flit_count = 0;
    hits_checked = 0;
    hit_latency_max = 0;
    reads_completed = 0;
    writes_completed = 0;
    read_enable_cycles = 0;
    read_valid_beats = 0;
    asleep_previous = 0;
    sleep_previous = 0;
    sleep_two_back = 0;
    dram_sleeping = 0;
    reset_sleep_tracking();
    self_refresh_entry_edge = -1000;
    self_refresh_exit_edge = -1000;
    wake_precharge_edge = -1000;
    sleep_fall_edge = -1000;
    clock_request_edge = -1000;
    pool_waiting = 0;
    clock_request_rises = 0;
    fresh_row = 100;
    traffic_running = 0;
    reset_armed = 0;
    first_cycle_accesses = 0;
    ring_reset_previous = 0;
    gate_may_close = 0;
    responses_seen = 0;
    miss_fifo_load_max = 0;
    for (int b = 0; b < BANKS; b++) bank_act_edge[b] = -1;
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      pool_busy[i] = 0;
      pool_due[i] = 0;
    end
    for (int i = 0; i < 3; i++) pipe_valid[i] = 0;
    for (int i = 0; i < 512; i++) tag_live[i] = 0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    rst_v_n = 1'b0;
    rst_r_n = 1'b0;
    req_valid = 1'b0;
    req_header = '0;
    pool_req_ready = 1'b0;
    pool_data_valid = 1'b0;
    pool_data = '0;
    ctl_sleep_request = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // both domains in reset for longer than the minimum, released on their own clocks
    repeat (RESET_CYCLES_R + 1) @(posedge clk_r);
    drive_ring_reset(1'b1);
    drive_vault_reset(1'b1);
    repeat (2) @(posedge clk_v_free);
    u_ring.flush();
    reset_done = 1;

    case (test)
      "workload": test_workload();
      "ordering": test_ordering();
      "queue": test_queue();
      "ecc": test_ecc();
      "refresh_reset": test_refresh_reset();
      "gating": test_gating();
      "ring": test_ring();
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_idle();
    drain_dram_logs();
    check_dram_image();
    if (u_dram.violations != 0) fail($sformatf("%0d DRAM rule violations", u_dram.violations));
    if (u_ring.errors != 0) fail($sformatf("%0d ring errors", u_ring.errors));
    $display("%s: %0d reads, %0d writes, %0d error responses checked; %0d hits, %0d ACT, %0d RDA, %0d REF, %0d vault resets",
             test, reference.checked_reads, reference.checked_writes, reference.checked_errors, hits_checked,
             u_dram.act_count, u_dram.read_count, u_dram.refresh_count, vault_resets);
    if (errors != 0) $display("BENCH FAIL %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
