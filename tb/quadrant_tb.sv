module quadrant_tb;
  import mvc_pkg::*;
  import mvc_ref_model::*;

  localparam int RING_NODES = VAULTS + 1;
  localparam int TIMINGS = 14;
  localparam real RESET_NS = 80.0;
  localparam int STALL_CYCLES = 8000;
  localparam int READY_DROP_CYCLES = 20;
  localparam int QUIET_CYCLES = 120;
  localparam int READ_BUFFER_ENTRIES = 6;

  // tRCD tRP tRAS tRC tRRD tFAW tRL tWL tWR tRTP tWTR tRFC tREFI tXS
  localparam int FAST_TIMING[TIMINGS] = '{6, 6, 14, 20, 2, 10, 6, 4, 6, 3, 3, 40, 400, 48};
  localparam int RESET_TIMING[TIMINGS] = '{RESET_TRCD, RESET_TRP, RESET_TRAS, RESET_TRC, RESET_TRRD, RESET_TFAW,
                                           RESET_TRL, RESET_TWL, RESET_TWR, RESET_TRTP, RESET_TWTR, RESET_TRFC,
                                           RESET_TREFI, RESET_TXS};

  // clocks and resets

  real period_v;
  logic clk_v;
  logic clk_q;
  logic clk_r;
  logic rst_v_n;
  logic rst_q_n;
  logic rst_r_n;

  // clk_q and clk_r run slightly off their nominal periods, so every phase against clk_v occurs
  initial begin
    period_v = 1.25;
    void'($value$plusargs("period_ns=%f", period_v));
    clk_v = 0;
    #0.211;
    forever #(period_v / 2) clk_v = ~clk_v;
  end

  initial begin
    clk_q = 0;
    #0.537;
    forever begin
      #0.5 clk_q = 1;
      #0.501 clk_q = 0;
    end
  end

  initial begin
    clk_r = 0;
    #3.173;
    forever begin
      #5.0 clk_r = 1;
      #5.003 clk_r = 0;
    end
  end

  // design

  logic link_req_valid;
  logic [REQUEST_FLIT_WIDTH-1:0] link_req_flit;
  logic link_req_ready;
  logic [1:0] link_rsp_valid;
  logic [RESPONSE_FLIT_WIDTH-1:0] link_rsp_flit0;
  logic [RESPONSE_FLIT_WIDTH-1:0] link_rsp_flit1;
  logic [1:0] link_rsp_credit;
  logic [3:0] dfi_command[VAULTS];
  logic [BANK_WIDTH-1:0] dfi_bank[VAULTS];
  logic [DFI_ADDRESS_WIDTH-1:0] dfi_address[VAULTS];
  logic dfi_wrdata_en[VAULTS];
  logic [BEAT_WIDTH-1:0] dfi_wrdata[VAULTS];
  logic dfi_rddata_en[VAULTS];
  logic dfi_rddata_valid[VAULTS];
  logic [BEAT_WIDTH-1:0] dfi_rddata[VAULTS];
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [7:0] scan_out;

  mvc_quadrant dut (
    .clk_v(clk_v),
    .clk_q(clk_q),
    .clk_r(clk_r),
    .rst_v_n(rst_v_n),
    .rst_q_n(rst_q_n),
    .rst_r_n(rst_r_n),
    .link_req_valid(link_req_valid),
    .link_req_flit(link_req_flit),
    .link_req_ready(link_req_ready),
    .link_rsp_valid(link_rsp_valid),
    .link_rsp_flit0(link_rsp_flit0),
    .link_rsp_flit1(link_rsp_flit1),
    .link_rsp_credit(link_rsp_credit),
    .dfi0_command(dfi_command[0]), .dfi0_bank(dfi_bank[0]), .dfi0_address(dfi_address[0]),
    .dfi0_wrdata_en(dfi_wrdata_en[0]), .dfi0_wrdata(dfi_wrdata[0]), .dfi0_rddata_en(dfi_rddata_en[0]),
    .dfi0_rddata_valid(dfi_rddata_valid[0]), .dfi0_rddata(dfi_rddata[0]),
    .dfi1_command(dfi_command[1]), .dfi1_bank(dfi_bank[1]), .dfi1_address(dfi_address[1]),
    .dfi1_wrdata_en(dfi_wrdata_en[1]), .dfi1_wrdata(dfi_wrdata[1]), .dfi1_rddata_en(dfi_rddata_en[1]),
    .dfi1_rddata_valid(dfi_rddata_valid[1]), .dfi1_rddata(dfi_rddata[1]),
    .dfi2_command(dfi_command[2]), .dfi2_bank(dfi_bank[2]), .dfi2_address(dfi_address[2]),
    .dfi2_wrdata_en(dfi_wrdata_en[2]), .dfi2_wrdata(dfi_wrdata[2]), .dfi2_rddata_en(dfi_rddata_en[2]),
    .dfi2_rddata_valid(dfi_rddata_valid[2]), .dfi2_rddata(dfi_rddata[2]),
    .dfi3_command(dfi_command[3]), .dfi3_bank(dfi_bank[3]), .dfi3_address(dfi_address[3]),
    .dfi3_wrdata_en(dfi_wrdata_en[3]), .dfi3_wrdata(dfi_wrdata[3]), .dfi3_rddata_en(dfi_rddata_en[3]),
    .dfi3_rddata_valid(dfi_rddata_valid[3]), .dfi3_rddata(dfi_rddata[3]),
    .dfi4_command(dfi_command[4]), .dfi4_bank(dfi_bank[4]), .dfi4_address(dfi_address[4]),
    .dfi4_wrdata_en(dfi_wrdata_en[4]), .dfi4_wrdata(dfi_wrdata[4]), .dfi4_rddata_en(dfi_rddata_en[4]),
    .dfi4_rddata_valid(dfi_rddata_valid[4]), .dfi4_rddata(dfi_rddata[4]),
    .dfi5_command(dfi_command[5]), .dfi5_bank(dfi_bank[5]), .dfi5_address(dfi_address[5]),
    .dfi5_wrdata_en(dfi_wrdata_en[5]), .dfi5_wrdata(dfi_wrdata[5]), .dfi5_rddata_en(dfi_rddata_en[5]),
    .dfi5_rddata_valid(dfi_rddata_valid[5]), .dfi5_rddata(dfi_rddata[5]),
    .dfi6_command(dfi_command[6]), .dfi6_bank(dfi_bank[6]), .dfi6_address(dfi_address[6]),
    .dfi6_wrdata_en(dfi_wrdata_en[6]), .dfi6_wrdata(dfi_wrdata[6]), .dfi6_rddata_en(dfi_rddata_en[6]),
    .dfi6_rddata_valid(dfi_rddata_valid[6]), .dfi6_rddata(dfi_rddata[6]),
    .dfi7_command(dfi_command[7]), .dfi7_bank(dfi_bank[7]), .dfi7_address(dfi_address[7]),
    .dfi7_wrdata_en(dfi_wrdata_en[7]), .dfi7_wrdata(dfi_wrdata[7]), .dfi7_rddata_en(dfi_rddata_en[7]),
    .dfi7_rddata_valid(dfi_rddata_valid[7]), .dfi7_rddata(dfi_rddata[7]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // link layer

  mvc_link_model u_link (
    .clk(clk_q),
    .reset_n(rst_q_n),
    .link_req_valid(link_req_valid),
    .link_req_flit(link_req_flit),
    .link_req_ready(link_req_ready),
    .link_rsp_valid(link_rsp_valid),
    .link_rsp_flit0(link_rsp_flit0),
    .link_rsp_flit1(link_rsp_flit1),
    .link_rsp_credit(link_rsp_credit)
  );

  // register ring: single accesses by the driver, bulk writes sent back to back from here

  logic driver_valid;
  logic [15:0] driver_data;
  logic bulk_active;
  logic bulk_valid;
  logic [15:0] bulk_data;

  mvc_ring_driver #(.NODES(RING_NODES)) u_ring (
    .clk(clk_r),
    .ring_valid(driver_valid),
    .ring_data(driver_data),
    .return_valid(ring_out_valid),
    .return_data(ring_out_data)
  );

  assign ring_in_valid = bulk_active ? bulk_valid : driver_valid;
  assign ring_in_data = bulk_active ? bulk_data : driver_data;

  // DRAM and PHY per vault

  mvc_reference reference;
  longint v_cycle;
  longint last_column_cycle;
  int dram_columns[VAULTS];
  int dram_refreshes[VAULTS];
  int dram_acts[VAULTS];
  int dram_exits[VAULTS];
  int dram_violations[VAULTS];
  bit dram_asleep[VAULTS];
  int read_latency[VAULTS];
  int timing_epoch;

  typedef struct {
    logic [ADDRESS_WIDTH-1:0] address;
    int word;
    int bit_a;
    int bit_b;
  } injection_t;

  injection_t injections[VAULTS][$];

  // the DRAM model sees the vaults' reset where their flops do: two synchronizer flops, then one edge
  logic [2:0] dram_reset = '1;

  always @(posedge clk_v) begin
    dram_reset <= {dram_reset[1:0], rst_v_n};
    v_cycle++;
  end

  for (genvar v = 0; v < VAULTS; v++) begin : g_vault
    mvc_dram_model #(.VAULT(v)) u_dram (
      .clk(clk_v),
      .controller_reset_n(dram_reset[2]),
      .dfi_command(dfi_command[v]),
      .dfi_bank(dfi_bank[v]),
      .dfi_address(dfi_address[v]),
      .dfi_wrdata_en(dfi_wrdata_en[v]),
      .dfi_wrdata(dfi_wrdata[v]),
      .dfi_rddata_en(dfi_rddata_en[v]),
      .dfi_rddata_valid(dfi_rddata_valid[v]),
      .dfi_rddata(dfi_rddata[v])
    );

    // RDA to first rddata_en, which shows the tRL that the vault uses
    longint cycle = 0;
    longint reads_issued[$];
    int beat = 0;

    always @(posedge clk_v) begin
      cycle++;
      if (dram_reset[2] !== 1'b1) begin
        reads_issued.delete();
        beat = 0;
      end else begin
        if (dfi_command[v] == DFI_RDA) reads_issued.push_back(cycle);
        if (dfi_rddata_en[v] === 1'b1) begin
          if (beat == 0 && reads_issued.size() != 0) read_latency[v] = int'(cycle - reads_issued.pop_front());
          beat = (beat + 1) % READ_BEATS;
        end
      end
    end

    always @(posedge clk_v) begin
      string message;
      injection_t injection;
      while (injections[v].size() != 0) begin
        injection = injections[v].pop_front();
        u_dram.inject(injection.address, injection.word, injection.bit_a, injection.bit_b);
      end
      while (reference != null && u_dram.write_log.size() != 0) begin
        message = reference.write_executed(v, u_dram.write_log.pop_front());
        if (message != "") fail(message);
      end
      u_dram.read_log.delete();
      if (u_dram.read_count + u_dram.write_count != dram_columns[v]) last_column_cycle = v_cycle;
      dram_columns[v] = u_dram.read_count + u_dram.write_count;
      dram_refreshes[v] = u_dram.refresh_count;
      dram_acts[v] = u_dram.act_count;
      dram_exits[v] = u_dram.self_refresh_exit_count;
      dram_violations[v] = u_dram.violations;
      dram_asleep[v] = u_dram.self_refresh;
    end
  end

  // stored beats of a block the DRAM has written; exists is 0 for a block still at its initial contents
  function automatic void dram_stored(int vault, logic [ADDRESS_WIDTH-1:0] address, output stored_block_t stored,
                                      output bit exists);
    case (vault)
      0: exists = g_vault[0].u_dram.storage.exists(int'(address));
      1: exists = g_vault[1].u_dram.storage.exists(int'(address));
      2: exists = g_vault[2].u_dram.storage.exists(int'(address));
      3: exists = g_vault[3].u_dram.storage.exists(int'(address));
      4: exists = g_vault[4].u_dram.storage.exists(int'(address));
      5: exists = g_vault[5].u_dram.storage.exists(int'(address));
      6: exists = g_vault[6].u_dram.storage.exists(int'(address));
      default: exists = g_vault[7].u_dram.storage.exists(int'(address));
    endcase
    if (!exists) return;
    case (vault)
      0: stored = g_vault[0].u_dram.storage[int'(address)];
      1: stored = g_vault[1].u_dram.storage[int'(address)];
      2: stored = g_vault[2].u_dram.storage[int'(address)];
      3: stored = g_vault[3].u_dram.storage[int'(address)];
      4: stored = g_vault[4].u_dram.storage[int'(address)];
      5: stored = g_vault[5].u_dram.storage[int'(address)];
      6: stored = g_vault[6].u_dram.storage[int'(address)];
      default: stored = g_vault[7].u_dram.storage[int'(address)];
    endcase
  endfunction

  // injections are applied by each vault's own process, so the model's encoder is built once per vault
  function automatic void dram_inject(int vault, logic [ADDRESS_WIDTH-1:0] address, int word, int bit_a,
                                      int bit_b);
    injections[vault].push_back('{address, word, bit_a, bit_b});
  endfunction

  function automatic void dram_set_timing(int vault, int index, int value);
    timing_epoch++;
    case (vault)
      0: g_vault[0].u_dram.set_timing(index, value);
      1: g_vault[1].u_dram.set_timing(index, value);
      2: g_vault[2].u_dram.set_timing(index, value);
      3: g_vault[3].u_dram.set_timing(index, value);
      4: g_vault[4].u_dram.set_timing(index, value);
      5: g_vault[5].u_dram.set_timing(index, value);
      6: g_vault[6].u_dram.set_timing(index, value);
      default: g_vault[7].u_dram.set_timing(index, value);
    endcase
  endfunction

  function automatic void dram_fixed_latency(int vault, int latency);
    case (vault)
      0: g_vault[0].u_dram.fixed_latency = latency;
      1: g_vault[1].u_dram.fixed_latency = latency;
      2: g_vault[2].u_dram.fixed_latency = latency;
      3: g_vault[3].u_dram.fixed_latency = latency;
      4: g_vault[4].u_dram.fixed_latency = latency;
      5: g_vault[5].u_dram.fixed_latency = latency;
      6: g_vault[6].u_dram.fixed_latency = latency;
      default: g_vault[7].u_dram.fixed_latency = latency;
    endcase
  endfunction

  function automatic void dram_commit(int vault);
    case (vault)
      0: g_vault[0].u_dram.commit_timing();
      1: g_vault[1].u_dram.commit_timing();
      2: g_vault[2].u_dram.commit_timing();
      3: g_vault[3].u_dram.commit_timing();
      4: g_vault[4].u_dram.commit_timing();
      5: g_vault[5].u_dram.commit_timing();
      6: g_vault[6].u_dram.commit_timing();
      default: g_vault[7].u_dram.commit_timing();
    endcase
  endfunction

  // bench state

  string test;
  int failures;
  longint q_cycle;
  logic [VAULTS-1:0] vault_enable;
  int resets_v;
  int reset_generation;
  int half_sent_packets;
  int candidate_checks;
  int resets_done;
  real watchdog_ns;
  bit programmed;

  // DRAM contents that a write lost to a reset or a gate may have left, per block key
  block_t candidates[int][$];
  bit any_value[int];

  // blocks written since the last reset, read back before the end
  bit track_writes;
  int written_vault[$];
  logic [ADDRESS_WIDTH-1:0] written_address[$];
  int fresh_row;

  // background traffic
  bit traffic_on;
  int traffic_write_percent;
  logic [VAULTS-1:0] traffic_vaults;
  int traffic_depth;
  int hot_percent;
  bit sequential;
  int sequential_pair;
  int sequential_vault;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %t %s", $realtime, message);
    if (failures > 20) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic block_t random_block();
    block_t block;
    for (int i = 0; i < BLOCK_WIDTH / 32; i++) block[32*i +: 32] = $urandom;
    return block;
  endfunction

  function automatic logic [ADDRESS_WIDTH-1:0] block_address(int row, int bank, int column);
    return {ROW_WIDTH'(row), BANK_WIDTH'(bank), COLUMN_WIDTH'(column)};
  endfunction

  // a block that no request has touched yet, in a row of its own
  function automatic logic [ADDRESS_WIDTH-1:0] fresh_block();
    fresh_row++;
    return block_address(1000 + fresh_row, $urandom_range(BANKS - 1), 2 * $urandom_range(15));
  endfunction

  function automatic int pick_vault();
    int vault;
    do vault = $urandom_range(VAULTS - 1); while (!traffic_vaults[vault]);
    return vault;
  endfunction

  // the hot set puts reads and writes on the same pairs and banks
  function automatic logic [ADDRESS_WIDTH-1:0] pick_address();
    int pair;
    int half;
    if (sequential) begin
      pair = sequential_pair / 2;
      half = sequential_pair % 2;
      sequential_pair++;
      return block_address(20 + pair / 256, pair % BANKS, 2 * ((pair / BANKS) % 16) + half);
    end
    if ($urandom_range(99) < hot_percent) return block_address(1, $urandom_range(1), $urandom_range(7));
    return block_address(2 + $urandom_range(3), $urandom_range(BANKS - 1), $urandom_range(31));
  endfunction

  function automatic void push_random();
    int vault;
    logic [ADDRESS_WIDTH-1:0] address;
    vault = sequential ? sequential_vault : pick_vault();
    address = pick_address();
    if ($urandom_range(99) < traffic_write_percent && reference.block_known(vault, address)) begin
      u_link.push_write(vault, address, random_block());
      if (track_writes) begin
        written_vault.push_back(vault);
        written_address.push_back(address);
      end
    end else begin
      u_link.push_read(vault, address);
    end
  endfunction

  always @(posedge clk_q) begin
    q_cycle++;
    if (traffic_on) begin
      while (u_link.queued() < traffic_depth) push_random();
    end
  end

  // watchdogs

  longint stall_reference;
  longint stall_packets;

  always @(posedge clk_q) begin
    if (reference != null && q_cycle % 512 == 0) begin
      if (reference.pending.size() == 0 || u_link.credits_held() || !rst_q_n ||
          u_link.packets_completed != stall_packets) begin
        stall_reference = q_cycle;
        stall_packets = u_link.packets_completed;
      end else if (q_cycle - stall_reference > STALL_CYCLES) begin
        foreach (reference.pending[tag]) begin
          fail($sformatf("no response for %0d cycles; tag %0d (vault %0d) outstanding", q_cycle - stall_reference,
                         tag, reference.pending[tag].vault));
          break;
        end
        $finish;
      end
    end
  end

  initial begin
    #1;
    wait (watchdog_ns > 0);
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
    $finish;
  end

  // no request is taken while the CLK_V side is in reset or being flushed
  int v_reset_cycles;

  always @(posedge clk_q) begin
    if (rst_v_n === 1'b0) begin
      v_reset_cycles++;
      if (v_reset_cycles > READY_DROP_CYCLES && rst_q_n && link_req_ready === 1'b1)
        fail($sformatf("link_req_ready high %0d CLK_Q cycles into a CLK_V reset", v_reset_cycles));
    end else begin
      v_reset_cycles = 0;
    end
  end

  // waiting

  task automatic cycles_q(int count);
    repeat (count) @(posedge clk_q);
  endtask

  // every request answered and no DRAM column command for a while
  task automatic wait_quiet(int limit = 40000);
    longint start;
    start = q_cycle;
    forever begin
      @(posedge clk_q);
      if (u_link.queued() == 0 && reference.pending.size() == 0 && !u_link.mid_packet() &&
          v_cycle - last_column_cycle > QUIET_CYCLES) break;
      if (q_cycle - start > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d queued, %0d outstanding", limit, u_link.queued(),
                       reference.pending.size()));
        break;
      end
    end
  endtask

  // every request sent so far is answered
  task automatic wait_answered(int limit = 20000);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk_q);
      if (u_link.queued() == 0 && reference.pending.size() == 0) return;
    end
    fail($sformatf("%0d requests still outstanding after %0d cycles", reference.pending.size(), limit));
  endtask

  // writes that the link port may still hold, waiting for their tag slots
  function automatic int writes_in_port();
    int count;
    count = 0;
    foreach (reference.pending[tag]) begin
      if (reference.pending[tag].write && u_link.accepted[tag].arrival >= u_link.accepted_requests - 2) count++;
    end
    return count;
  endfunction

  // every vault has finished; with credits held, the responses wait in staging. Requests still queued at
  // the link wait for tag slots, so whatever they bring later is younger than every response waiting now.
  task automatic wait_settled(int quiet = QUIET_CYCLES, int limit = 40000);
    longint start;
    start = q_cycle;
    forever begin
      @(posedge clk_q);
      if ((u_link.queued() == 0 || link_req_ready === 1'b0) && reference.unexecuted.size() <= writes_in_port() &&
          u_link.cycle - u_link.last_accept_cycle > quiet && v_cycle - last_column_cycle > quiet)
        break;
      if (q_cycle - start > limit) begin
        fail($sformatf("vaults still busy after %0d cycles", limit));
        break;
      end
    end
  endtask

  // register ring

  task automatic ring_write(int hop, logic [7:0] register, logic [15:0] data);
    u_ring.write_register(hop, register, data);
  endtask

  task automatic ring_read(int hop, logic [7:0] register, output logic [15:0] value);
    u_ring.read_register(hop, register, value);
  endtask

  task automatic ring_expect(int hop, logic [7:0] register, logic [15:0] expected, string what);
    logic [15:0] value;
    ring_read(hop, register, value);
    if (value !== expected)
      fail($sformatf("%s: hop %0d register 0x%02h reads 0x%04h, expected 0x%04h", what, hop, register, value,
                     expected));
  endtask

  task automatic vault_timing(int vault, int index, int value);
    dram_set_timing(vault, index, value);
    ring_write(vault + 1, 8'(index), 16'(value));
  endtask

  // write frames with gap idle cycles between them; each comes back as an acknowledge in order
  task automatic ring_bulk(int hops[$], int registers[$], int values[$], int gap = 1);
    int waited;
    while (u_ring.busy) @(posedge clk_r);
    u_ring.busy = 1;
    @(posedge clk_r);
    u_ring.received.delete();
    bulk_active = 1;
    foreach (hops[i]) begin
      bulk_valid <= 1;
      bulk_data <= {RING_WRITE, 6'(hops[i]), 8'(registers[i])};
      @(posedge clk_r);
      bulk_data <= 16'(values[i]);
      @(posedge clk_r);
      bulk_valid <= 0;
      repeat (gap) @(posedge clk_r);
    end
    waited = 0;
    while (u_ring.received.size() < hops.size() && waited < 4 * RING_NODES) begin
      @(posedge clk_r);
      waited++;
    end
    if (u_ring.received.size() != hops.size())
      fail($sformatf("%0d of %0d ring writes acknowledged", u_ring.received.size(), hops.size()));
    foreach (u_ring.received[i]) begin
      if (i < hops.size() && (u_ring.received[i].word0 != {RING_WRITE_ACK, 6'd0, 8'(registers[i])} ||
                              u_ring.received[i].word1 != 16'(values[i])))
        fail($sformatf("ring write %0d (hop %0d register 0x%02h) acknowledged as 0x%04h 0x%04h", i, hops[i],
                       registers[i], u_ring.received[i].word0, u_ring.received[i].word1));
    end
    u_ring.received.delete();
    bulk_active = 0;
    u_ring.busy = 0;
  endtask

  // tRL goes last, so a vault reading with the new tRL has taken the whole new set
  task automatic program_timing(logic [VAULTS-1:0] vaults, int values[TIMINGS]);
    int hops[$];
    int registers[$];
    int data[$];
    int index;
    for (int n = 0; n < TIMINGS; n++) begin
      index = n < int'(REG_TRL) ? n : n == TIMINGS - 1 ? int'(REG_TRL) : n + 1;
      for (int v = 0; v < VAULTS; v++) begin
        if (!vaults[v]) continue;
        hops.push_back(v + 1);
        registers.push_back(index);
        data.push_back(values[index]);
        dram_set_timing(v, index, values[index]);
      end
    end
    ring_bulk(hops, registers, data);
  endtask

  // the DRAM model holds a vault to the programmed set once the vault reads with the new tRL and a
  // refresh has run under it; any later timing change or CLK_V reset leaves the model's wider range
  task automatic commit_after_refresh(logic [VAULTS-1:0] vaults);
    for (int v = 0; v < VAULTS; v++) begin
      if (!vaults[v]) continue;
      fork
        automatic int vault = v;
        automatic int refreshes;
        automatic int resets = resets_v;
        automatic int epoch = timing_epoch;
        begin
          while (read_latency[vault] != FAST_TIMING[REG_TRL] && epoch == timing_epoch) @(posedge clk_v);
          refreshes = dram_refreshes[vault];
          while (dram_refreshes[vault] == refreshes && epoch == timing_epoch) @(posedge clk_v);
          if (resets == resets_v && epoch == timing_epoch) dram_commit(vault);
        end
      join_none
    end
  endtask

  // resets

  function automatic void note_lost_writes();
    mvc_expected entry;
    int key;
    foreach (reference.pending[tag]) begin
      entry = reference.pending[tag];
      if (!entry.write) continue;
      key = block_key(entry.vault, entry.address);
      if (!u_link.accepted[tag].previous_known) any_value[key] = 1;
      candidates[key].push_back(u_link.accepted[tag].previous);
      candidates[key].push_back(entry.data);
    end
  endfunction

  function automatic void note_disabled_writes();
    int key;
    while (u_link.disabled_writes.size() != 0) begin
      automatic int tag = int'(u_link.disabled_writes.pop_front());
      key = block_key(u_link.accepted[tag].vault, u_link.accepted[tag].address);
      if (!u_link.accepted[tag].previous_known) any_value[key] = 1;
      candidates[key].push_back(u_link.accepted[tag].previous);
      candidates[key].push_back(u_link.accepted[tag].data);
    end
  endfunction

  // a write burst cut by a CLK_V reset leaves any contents
  function automatic void unknown_take_any_value();
    int vaults[$];
    logic [ADDRESS_WIDTH-1:0] addresses[$];
    reference.unknown_blocks(vaults, addresses);
    foreach (vaults[i]) any_value[block_key(vaults[i], addresses[i])] = 1;
  endfunction

  // call only when no write to an unknown block can still reach the DRAM
  function automatic void resolve_unknown();
    int vaults[$];
    logic [ADDRESS_WIDTH-1:0] addresses[$];
    int key;
    stored_block_t stored;
    bit exists;
    block_t data;
    bit found;
    note_disabled_writes();
    reference.unknown_blocks(vaults, addresses);
    foreach (vaults[i]) begin
      key = block_key(vaults[i], addresses[i]);
      dram_stored(vaults[i], addresses[i], stored, exists);
      if (exists) begin
        reference.resolve_block(vaults[i], addresses[i], stored);
      end else begin
        reference.memory[key] = initial_block(vaults[i], addresses[i]);
        reference.error_mask.delete(key);
        reference.unknown.delete(key);
      end
      if (candidates.exists(key) && !any_value.exists(key)) begin
        candidate_checks++;
        data = reference.block_value(vaults[i], addresses[i]);
        found = 0;
        foreach (candidates[key][j]) if (candidates[key][j] == data) found = 1;
        if (!found || reference.block_errors(vaults[i], addresses[i]) != 0)
          fail($sformatf("vault %0d block 0x%06h holds 0x%064h, which no write to it carried", vaults[i],
                         addresses[i], data));
      end
      if (reference.unexecuted.exists(key)) reference.unexecuted.delete(key);
    end
    candidates.delete();
    any_value.delete();
  endfunction

  // a CLK_Q reset alone: once a request from after it is answered, every earlier write has reached the DRAM
  task automatic resolve_after_link_reset();
    fork
      automatic int generation = reset_generation;
      automatic longint packets;
      begin
        wait (rst_q_n === 1'b1);
        packets = u_link.packets_completed;
        while (u_link.packets_completed == packets) @(posedge clk_q);
        if (generation == reset_generation) resolve_unknown();
      end
    join_none
  endtask

  task automatic reset_pulse(bit q, bit v, bit r, real length = RESET_NS);
    reset_generation++;
    resets_done++;
    if (q) begin
      // the link is reset too: its outstanding tags are never answered
      if (!v) note_lost_writes();
      for (int vault = -1; vault < VAULTS; vault++) reference.reset_vault(vault, 0);
    end else if (v) begin
      for (int vault = 0; vault < VAULTS; vault++) reference.reset_vault(vault, 1);
    end
    if (v) begin
      resets_v++;
      unknown_take_any_value();
    end
    if (r) begin
      // the ring registers return to reset values, which the next update copies into a vault
      vault_enable = '1;
      for (int vault = 0; vault < VAULTS; vault++) begin
        for (int index = 0; index < TIMINGS; index++) dram_set_timing(vault, index, RESET_TIMING[index]);
      end
    end
    if (q) rst_q_n = 0;
    if (v) rst_v_n = 0;
    if (r) rst_r_n = 0;

    // requests taken before the distributor learnt of the CLK_V reset
    if (v && !q) begin
      fork
        begin
          cycles_q(READY_DROP_CYCLES + 1);
          for (int vault = 0; vault < VAULTS; vault++) reference.reset_vault(vault, 1);
          unknown_take_any_value();
        end
      join_none
    end

    #(length);
    if (q) rst_q_n = 1;
    if (v) rst_v_n = 1;
    if (r) rst_r_n = 1;
    if (q && !v) resolve_after_link_reset();
  endtask

  // writes queued on one bank, then either a response half sent on the link or the credits run down
  task automatic prepare_reset_state(int vault, bit half_sent);
    logic [ADDRESS_WIDTH-1:0] address;
    traffic_on = 0;
    u_link.credits_prompt();
    cycles_q(60);
    for (int i = 0; i < 12; i++) begin
      address = block_address(3000 + fresh_row + i, 3, 2 * i);
      if (reference.block_known(vault, address)) u_link.push_write(vault, address, random_block());
    end
    fresh_row += 12;
    for (int i = 0; i < 24; i++) u_link.push_read(pick_vault(), pick_address());
    traffic_on = 1;
    if (half_sent) begin
      u_link.credits_random(40);
      for (int i = 0; i < 3000; i++) begin
        @(posedge clk_q);
        #0.01;
        if (u_link.mid_packet()) break;
      end
      if (u_link.mid_packet()) half_sent_packets++;
    end else begin
      u_link.credits_hold();
      for (int i = 0; i < 600 && u_link.design_credits() >= 3; i++) @(posedge clk_q);
    end
    traffic_on = 0;
  endtask

  // a write to a fresh block and a read, presented in the first cycle after the reset ends
  function automatic void push_after_reset();
    int vault;
    logic [ADDRESS_WIDTH-1:0] address;
    vault = pick_vault();
    address = fresh_block();
    u_link.push_write(vault, address, random_block());
    written_vault.push_back(vault);
    written_address.push_back(address);
    u_link.push_read(pick_vault(), pick_address());
  endfunction

  task automatic reset_in_traffic(bit q, bit v, bit r, bit half_sent);
    cycles_q(200 + $urandom_range(400));
    prepare_reset_state(2, half_sent);
    #($urandom_range(90) / 100.0);
    fork
      reset_pulse(q, v, r);
      begin
        #(RESET_NS - 5);
        push_after_reset();
      end
    join
    u_link.credits_prompt();
    traffic_on = 1;
  endtask

  // the reset starts in successive cycles of one request's way through the clock crossings
  task automatic reset_sweep(bit q, bit v, bit r, int steps, real step_ns, real first_ns = 0.0, int target = -1);
    int vault;
    logic [ADDRESS_WIDTH-1:0] address;
    traffic_on = 0;
    for (int k = 0; k < steps; k++) begin
      u_link.credits_prompt();
      wait_quiet();
      resolve_unknown();
      @(posedge clk_q);
      vault = target < 0 ? $urandom_range(VAULTS - 1) : target;
      address = fresh_block();
      u_link.push_write(vault, address, random_block());
      u_link.push_read((vault + 3) % VAULTS, pick_address());
      u_link.push_read(vault, address);
      #(first_ns + k * step_ns);
      fork
        reset_pulse(q, v, r);
        begin
          #(RESET_NS - 5);
          push_after_reset();
        end
      join
    end
    u_link.credits_prompt();
  endtask

  // reads and writes to fresh blocks, spread over the vaults
  function automatic void push_mixed(int count);
    int vault;
    logic [ADDRESS_WIDTH-1:0] address;
    for (int i = 0; i < count; i++) begin
      vault = $urandom_range(VAULTS - 1);
      if (i % 3 == 0) begin
        address = fresh_block();
        u_link.push_write(vault, address, random_block());
        written_vault.push_back(vault);
        written_address.push_back(address);
      end else begin
        u_link.push_read(vault, pick_address());
      end
    end
  endfunction

  // a CLK_V reset lands in a step of the recovery from an earlier reset: the column flushes, the pool
  // flush or the walk of the tag table
  task automatic recovery_sweep(bit first_q, real gaps[$]);
    traffic_on = 0;
    foreach (gaps[k]) begin
      u_link.credits_prompt();
      wait_quiet();
      resolve_unknown();
      push_mixed(8);
      if (k % 2 == 1) u_link.credits_trickle(2, 8);
      cycles_q(30 + $urandom_range(60));
      reset_pulse(first_q, !first_q, 0);
      #(gaps[k]);
      fork
        reset_pulse(0, 1, 0);
        begin
          #(RESET_NS - 5);
          push_after_reset();
        end
      join
    end
    u_link.credits_prompt();
  endtask

  // CLK_V resets back to back, each released for a few ns, so that the next one lands in the cycles
  // in which the column flushes end and the pool flush starts
  task automatic reset_chain(real gaps[$]);
    traffic_on = 0;
    u_link.credits_prompt();
    wait_quiet();
    resolve_unknown();
    push_mixed(8);
    cycles_q(40);
    foreach (gaps[k]) begin
      reset_pulse(0, 1, 0);
      #(gaps[k]);
    end
    fork
      reset_pulse(0, 1, 0);
      begin
        #(RESET_NS - 5);
        push_after_reset();
      end
    join
  endtask

  // with the credits at zero, finished responses stay in the candidate buffers and hold the recovery from
  // a CLK_V reset in its drain, where a second CLK_V reset lands while the link port must stay closed
  task automatic reset_in_drain();
    int open_cycles;
    traffic_on = 0;
    u_link.credits_prompt();
    wait_quiet();
    resolve_unknown();
    u_link.credits_hold();
    push_mixed(30);
    wait_settled();
    if (u_link.design_credits() >= 3) fail($sformatf("packer holds %0d unused credits", u_link.design_credits()));
    reset_pulse(0, 1, 0);
    cycles_q(100);
    open_cycles = 0;
    fork
      reset_pulse(0, 1, 0);
      begin
        #(RESET_NS - 5);
        push_after_reset();
      end
      begin
        cycles_q(READY_DROP_CYCLES);
        repeat (300) begin
          @(posedge clk_q);
          if (link_req_ready === 1'b1) open_cycles++;
        end
      end
    join
    if (open_cycles != 0)
      fail($sformatf("link_req_ready high for %0d cycles while the recovery waits for credits", open_cycles));
    u_link.credits_prompt();
  endtask

  // requests on tag slots 180 to 3 through two CLK_V resets: the first walk of the tag table answers slot
  // 182 with an error that waits for credits when the second walk passes it, and the walk must reach 255
  task automatic reset_on_tag_slots();
    int count;
    traffic_on = 0;
    u_link.credits_prompt();
    wait_quiet();
    resolve_unknown();
    count = (180 - int'(u_link.next_tag[7:0]) + 256) % 256;
    for (int i = 0; i < count; i++) u_link.push_read(i % VAULTS, pick_address());
    wait_quiet();
    if (u_link.next_tag[7:0] != 8'd180) fail($sformatf("next tag %0d, slot 180 wanted", u_link.next_tag));
    u_link.credits_hold();
    for (int i = 0; i < 80; i++) u_link.push_read(i % VAULTS, pick_address());
    wait_settled();
    reset_pulse(0, 1, 0);
    u_link.credits_trickle(4, 8);
    cycles_q(150);
    reset_pulse(0, 1, 0);
    cycles_q(100);
    u_link.credits_prompt();
    wait_quiet();
  endtask

  // a CLK_V reset loses a few reads while the packer holds two credits, less than a read response needs,
  // so the walk's error responses stay in the error queue. The first pass loses the reads on slots 180 to
  // 184, and a second CLK_V reset sends the next walk over them while their answers still wait, which
  // must not answer them again. The second pass loses one read more, so that the walk waits at its newest
  // slot for room in the queue when the second reset lands, and the next walk must answer that slot.
  task automatic reset_in_walk();
    int count;
    longint accepted;
    int errors;
    traffic_on = 0;
    u_link.credits_prompt();
    wait_quiet();
    resolve_unknown();
    count = (170 - int'(u_link.next_tag[7:0]) + 256) % 256;
    for (int i = 0; i < count; i++) u_link.push_read(i % VAULTS, pick_address());
    wait_quiet();
    for (int lost = 5; lost <= 6; lost++) begin
      for (int i = 0; i < 1000 && u_link.design_credits() != LINK_CREDITS; i++) @(posedge clk_q);
      u_link.credits_hold();
      for (int i = 0; i < 10; i++) u_link.push_read(i % VAULTS, pick_address());
      wait_answered();
      if (u_link.design_credits() != 2) fail($sformatf("packer holds %0d credits, 2 wanted", u_link.design_credits()));
      errors = reference.checked_errors;
      accepted = u_link.accepted_requests;
      for (int i = 0; i < lost; i++) u_link.push_read(i, fresh_block());
      while (u_link.accepted_requests < accepted + lost) @(posedge clk_q);
      cycles_q(2);
      reset_pulse(0, 1, 0);
      cycles_q(600);
      reset_pulse(0, 1, 0);
      cycles_q(600);
      u_link.credits_prompt();
      wait_quiet();
      if (reference.checked_errors - errors != lost)
        fail($sformatf("%0d of %0d reads answered with an error after two CLK_V resets",
                       reference.checked_errors - errors, lost));
    end
  endtask

  // more writes than pool entries, each read back, once the recoveries have rebuilt the free list
  task automatic pool_turnover(int writes);
    int vault;
    logic [ADDRESS_WIDTH-1:0] address;
    u_link.credits_prompt();
    wait_quiet();
    resolve_unknown();
    read_back_written();
    for (int i = 0; i < writes; i++) begin
      vault = i % VAULTS;
      address = fresh_block();
      u_link.push_write(vault, address, random_block());
      written_vault.push_back(vault);
      written_address.push_back(address);
    end
    wait_quiet();
    read_back_written();
  endtask

  // checks

  // the oldest head goes first: with every vault finished and one credit at a time, each packet
  // must be older than the next packet of every other vault
  task automatic check_order(int packets, int quiet = QUIET_CYCLES);
    int window;
    u_link.credits_hold();
    wait_settled(quiet);
    u_link.order_window_open();
    u_link.credits_trickle(16, 28);
    for (int i = 0; i < 200000 && u_link.window_packets.size() < packets && reference.pending.size() != 0; i++)
      @(posedge clk_q);
    window = u_link.window_packets.size();
    u_link.order_window_close();
    u_link.credits_prompt();
    if (window < packets) fail($sformatf("order window saw %0d packets, %0d wanted", window, packets));
    if (u_link.order_comparisons < packets)
      fail($sformatf("order window compared only %0d pairs of heads", u_link.order_comparisons));
    $display("order window: %0d packets, %0d pairs of heads compared", window, u_link.order_comparisons);
  endtask

  task automatic read_back_written();
    while (written_vault.size() != 0) begin
      u_link.push_read(written_vault.pop_front(), written_address.pop_front());
      while (u_link.queued() > 16) @(posedge clk_q);
    end
    wait_quiet();
  endtask

  // transitions of a vault's answers between normal and disabled follow acceptance order
  function automatic void check_transition(int vault, longint from, longint last, longint settled,
                                           bit disabling, string what);
    longint order[$];
    longint arrival;
    bit disabled;
    longint switched;
    foreach (u_link.answers[i]) begin
      if (u_link.answers[i].vault != vault || u_link.answers[i].arrival < from ||
          u_link.answers[i].arrival >= last || u_link.answers[i].tail[3]) continue;
      order.push_back(2 * u_link.answers[i].arrival + longint'(u_link.answers[i].tail[2]));
    end
    order.sort();
    switched = -1;
    foreach (order[n]) begin
      arrival = order[n] / 2;
      disabled = order[n][0];
      if (disabled == disabling && switched < 0) switched = arrival;
      if (disabled != disabling && switched >= 0)
        fail($sformatf("%s: vault %0d request %0d answered %s after request %0d was answered %s", what, vault,
                       arrival, disabling ? "normally" : "disabled", switched, disabling ? "disabled" : "normally"));
      if (disabled != disabling && arrival >= settled)
        fail($sformatf("%s: vault %0d request %0d answered %s after the change had settled", what, vault,
                       arrival, disabling ? "normally" : "disabled"));
    end
    if (switched < 0) fail($sformatf("%s: no request to vault %0d saw the change", what, vault));
  endfunction

  task automatic wait_awake(int vault, bit awake, string what);
    logic [15:0] value;
    for (int i = 0; i < 40; i++) begin
      ring_read(0, REG_VAULT_AWAKE, value);
      if (value[vault] == awake) return;
      #200;
    end
    fail($sformatf("%s: VAULT_AWAKE bit %0d never became %0d", what, vault, awake));
  endtask

  // tests

  task automatic test_workload();
    longint flits;
    longint cycles;
    real start_ns;
    traffic_vaults = '1;
    traffic_write_percent = 15;
    hot_percent = 20;
    traffic_depth = 16;
    traffic_on = 1;
    wait (programmed);
    while (u_link.accepted_requests < 600) @(posedge clk_q);
    flits = u_link.flits_received;
    cycles = q_cycle;
    start_ns = $realtime;
    cycles_q(4000);
    $display("FIGURE rsp_flits_per_cycle %0.3f", real'(u_link.flits_received - flits) / real'(q_cycle - cycles));
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    traffic_on = 0;
    for (int v = 0; v < VAULTS; v++) begin
      if (read_latency[v] != FAST_TIMING[REG_TRL])
        fail($sformatf("vault %0d reads with tRL %0d, %0d programmed", v, read_latency[v], FAST_TIMING[REG_TRL]));
    end
  endtask

  task automatic test_one_vault();
    longint flits;
    longint cycles;
    longint reads;
    int acts;
    real rate;
    traffic_vaults = 8'h08;
    traffic_write_percent = 0;
    traffic_depth = 16;
    sequential = 1;
    sequential_vault = 3;
    sequential_pair = 0;

    // stalls on the credits cut packets
    u_link.credits_random(55);
    traffic_on = 1;
    cycles_q(800);

    // rate of a sequential stream; each pair activates its row once
    wait (programmed);
    u_link.credits_prompt();
    cycles_q(300);
    flits = u_link.flits_received;
    cycles = q_cycle;
    reads = u_link.accepted_requests;
    acts = dram_acts[3];
    cycles_q(3000);
    rate = real'(u_link.flits_received - flits) / real'(q_cycle - cycles);
    acts = dram_acts[3] - acts;
    reads = u_link.accepted_requests - reads;
    $display("FIGURE one_vault_flits_per_cycle %0.3f", rate);
    $display("one vault: %0d reads, %0d activates", reads, acts);
    // a miss stream alone reaches one read per four CLK_V cycles (0.6 FLIT a CLK_Q cycle), less the refresh share
    if (rate < 0.54) fail($sformatf("one vault stream at %0.3f FLITs a cycle, below 0.54", rate));
    if (acts > reads / 2 + reads / 20 + 4) fail($sformatf("%0d activates for %0d sequential reads", acts, reads));

    // random blocks of the same vault
    sequential = 0;
    hot_percent = 30;
    u_link.credits_random(80);
    cycles_q(600);
    traffic_on = 0;

    // hits that meet an install into their own entry, at PHY latencies 2 and 4
    u_link.credits_prompt();
    wait_answered();
    for (int latency = 2; latency <= 4; latency += 2) begin
      for (int padding = 0; padding < 14; padding++) hit_meets_install(latency, padding);
    end
    dram_fixed_latency(3, 0);
  endtask

  // A block of vault 3 with a single error is read, then enough other pairs that the next install targets its
  // entry again. A miss of another pair follows with padding hits of the partner and six hits of the block, all
  // queued at once so that the vault takes them as fast as its port allows. At some paddings a hit looks the
  // block up in the cycle in which the miss's fill picks the block's entry.
  task automatic hit_meets_install(int latency, int padding);
    logic [ADDRESS_WIDTH-1:0] block;
    int row;
    dram_fixed_latency(3, latency);
    fresh_row++;
    row = 1000 + fresh_row;
    block = block_address(row, 1, 4);
    dram_inject(3, block, padding % 4, 5 + padding, -1);
    reference.inject_error(3, block, padding % 4, 5 + padding);
    u_link.push_read(3, block);
    wait_answered();
    for (int pair = 1; pair < READ_BUFFER_ENTRIES / 2; pair++) begin
      u_link.push_read(3, block_address(row, 2 + pair, 2 * pair));
      wait_answered();
    end
    u_link.push_read(3, block_address(row, 2, 8));
    for (int k = 0; k < padding; k++) u_link.push_read(3, block ^ 1);
    for (int k = 0; k < 6; k++) u_link.push_read(3, block);
    wait_answered();
  endtask

  task automatic test_tag_span();
    longint accepted;
    int columns;
    logic [ADDRESS_WIDTH-1:0] address;
    wait (programmed);

    // bring the tags close to the wrap, so the stalled tags and the ones passing them straddle it
    traffic_vaults = '1;
    traffic_write_percent = 20;
    hot_percent = 10;
    traffic_depth = 8;
    traffic_on = 1;
    while (u_link.next_tag < 430) @(posedge clk_q);
    traffic_on = 0;
    wait_quiet();

    // vault 0 refreshes back to back behind a full queue
    vault_timing(0, int'(REG_TRFC), 1000);
    vault_timing(0, int'(REG_TREFI), 800);
    #300;
    for (int i = 0; i < 56; i++) u_link.push_read(0, block_address(40 + i, i % BANKS, 2 * (i % 16)));
    u_link.max_span = 0;
    traffic_vaults = 8'hFE;
    traffic_on = 1;
    accepted = u_link.accepted_requests;
    for (int i = 0; i < 6000; i++) begin
      @(posedge clk_q);
      if (u_link.accepted_requests > accepted + 300 && u_link.cycle - u_link.last_accept_cycle > 400) break;
    end
    traffic_on = 0;
    $display("tag span: widest %0d, next tag %0d", u_link.max_span, u_link.next_tag);
    if (u_link.max_span < 250) fail($sformatf("the tag span reached only %0d", u_link.max_span));

    vault_timing(0, int'(REG_TRFC), FAST_TIMING[REG_TRFC]);
    vault_timing(0, int'(REG_TREFI), FAST_TIMING[REG_TREFI]);
    wait_quiet();

    // again across the wrap, with the younger responses of the other vaults held back by the credits
    traffic_vaults = '1;
    traffic_on = 1;
    while (u_link.next_tag < 470) @(posedge clk_q);
    traffic_on = 0;
    wait_quiet();
    vault_timing(0, int'(REG_TRFC), 1000);
    vault_timing(0, int'(REG_TREFI), 800);
    #300;
    columns = dram_columns[0];
    for (int i = 0; i < 40; i++) u_link.push_read(0, block_address(140 + i, i % BANKS, 2 * (i % 16) + 1));
    u_link.credits_hold();
    traffic_vaults = 8'hFE;
    traffic_on = 1;
    accepted = u_link.accepted_requests;
    for (int i = 0; i < 6000; i++) begin
      @(posedge clk_q);
      if (u_link.accepted_requests > accepted + 200 && u_link.cycle - u_link.last_accept_cycle > 400) break;
    end
    traffic_on = 0;
    $display("tag span: %0d outstanding behind held credits, next tag %0d", reference.pending.size(),
             u_link.next_tag);
    vault_timing(0, int'(REG_TRFC), FAST_TIMING[REG_TRFC]);
    vault_timing(0, int'(REG_TREFI), FAST_TIMING[REG_TREFI]);
    for (int i = 0; i < 20000 && dram_columns[0] < columns + 40; i++) @(posedge clk_v);
    if (dram_columns[0] < columns + 40) fail("vault 0 did not serve its reads after its timing was restored");
    check_order(60);
    wait_quiet();

    // every vault refreshes back to back, so held writes fill the pool to its last entry
    for (int v = 0; v < VAULTS; v++) begin
      vault_timing(v, int'(REG_TRFC), 1000);
      vault_timing(v, int'(REG_TREFI), 800);
    end
    #300;
    for (int i = 0; i < POOL_ENTRIES + 2 * VAULTS + 24; i++) begin
      address = fresh_block();
      u_link.push_write(i % VAULTS, address, random_block());
      written_vault.push_back(i % VAULTS);
      written_address.push_back(address);
    end
    accepted = u_link.accepted_requests;
    for (int i = 0; i < 6000; i++) begin
      @(posedge clk_q);
      if (u_link.accepted_requests > accepted && u_link.cycle - u_link.last_accept_cycle > 400) break;
    end
    $display("tag span: %0d writes outstanding with every vault refreshing, %0d waiting at the link",
             reference.pending.size(), u_link.queued());

    // each vault has read the data of at most two writes, its write buffer
    if (reference.pending.size() < POOL_ENTRIES + 2 * VAULTS)
      fail($sformatf("only %0d writes held, %0d pool entries", reference.pending.size(), POOL_ENTRIES));
    for (int v = 0; v < VAULTS; v++) begin
      vault_timing(v, int'(REG_TRFC), FAST_TIMING[REG_TRFC]);
      vault_timing(v, int'(REG_TREFI), FAST_TIMING[REG_TREFI]);
    end
    wait_quiet();
    read_back_written();
  endtask

  task automatic test_credits();
    logic [ADDRESS_WIDTH-1:0] address;

    // the packer starts with LINK_CREDITS: one-FLIT responses use every one of them
    u_link.credits_hold();
    for (int i = 0; i < 40; i++) begin
      address = fresh_block();
      u_link.push_write(i % VAULTS, address, random_block());
      written_vault.push_back(i % VAULTS);
      written_address.push_back(address);
    end
    wait_settled();
    if (u_link.flits_since_reset != LINK_CREDITS)
      fail($sformatf("%0d FLITs sent on the credits at reset, %0d expected", u_link.flits_since_reset,
                     LINK_CREDITS));
    check_order(8);
    wait_quiet();

    // reads behind held credits, then one credit at a time
    u_link.credits_hold();
    for (int i = 0; i < 30; i++) u_link.push_read($urandom_range(VAULTS - 1), pick_address());
    wait_settled();
    if (u_link.design_credits() >= 3) fail($sformatf("packer holds %0d unused credits", u_link.design_credits()));
    check_order(24);
    wait_quiet();

    // sustained traffic on scarce and bursty credits
    traffic_vaults = '1;
    traffic_write_percent = 25;
    hot_percent = 30;
    traffic_depth = 8;
    traffic_on = 1;
    u_link.credits_random(12);
    cycles_q(800);
    u_link.credits_random(90);
    cycles_q(600);

    // credits at zero in mid-traffic, then a trickle
    u_link.credits_hold();
    cycles_q(800);
    if (u_link.design_credits() >= 3) fail($sformatf("packer holds %0d unused credits", u_link.design_credits()));
    u_link.credits_trickle(1, 6);
    cycles_q(1500);
    u_link.credits_prompt();
    cycles_q(300);
    traffic_on = 0;
    read_back_written();
  endtask

  task automatic test_ring();
    logic [15:0] value;
    logic [ADDRESS_WIDTH-1:0] partners[VAULTS];
    logic [ADDRESS_WIDTH-1:0] pairs[VAULTS];
    int columns[VAULTS];
    logic [ADDRESS_WIDTH-1:0] oldest[VAULTS];
    logic [ADDRESS_WIDTH-1:0] address;

    // reset and programmed values
    wait (programmed);
    ring_expect(0, REG_VAULT_ENABLE, 16'h00FF, "VAULT_ENABLE");
    ring_expect(0, REG_VAULT_AWAKE, 16'h00FF, "VAULT_AWAKE");
    ring_expect(0, REG_ERROR_RESPONSES, 16'h0000, "ERROR_RESPONSES");
    ring_read(0, REG_LINK_STATUS, value);
    if (!value[0]) fail("LINK_STATUS admission bit low");
    for (int index = 0; index < TIMINGS; index++)
      ring_expect(4, 8'(index), 16'(FAST_TIMING[index]), "vault 3 timing");

    // field widths and unknown registers
    vault_timing(2, int'(REG_TRCD), 16'hFFC6);
    ring_expect(3, REG_TRCD, 16'h0006, "tRCD field width");
    ring_write(5, 8'h20, 16'hABCD);
    ring_expect(5, 8'h20, 16'h0000, "unknown vault register");
    ring_expect(5, 8'h0E, 16'h0000, "unknown vault register");
    ring_write(0, 8'h07, 16'h1234);
    ring_expect(0, 8'h07, 16'h0000, "unknown quadrant register");
    ring_expect(0, REG_VAULT_ENABLE, 16'h00FF, "VAULT_ENABLE after an unknown write");

    // frames that no node takes
    u_ring.pass_frame(RING_WRITE_ACK, 5, REG_TRCD, 16'h5A5A);
    u_ring.pass_frame(RING_READ_RESPONSE, 0, REG_TRP, 16'hA5A5);
    u_ring.pass_frame(RING_READ, RING_NODES + 3, REG_TRAS, 16'h0000);
    u_ring.pass_frame(RING_WRITE, RING_NODES + 7, REG_TRAS, 16'h0001);
    ring_expect(4, REG_TRAS, 16'(FAST_TIMING[REG_TRAS]), "tRAS after a passing write");

    // error responses count
    ring_write(0, REG_ERROR_RESPONSES, 16'h0000);
    for (int i = 0; i < 5; i++) u_link.push_command(i % 2 == 0 ? 2'd0 : 2'd3, i, fresh_block());
    wait_quiet();
    #100;
    ring_expect(0, REG_ERROR_RESPONSES, 16'd5, "ERROR_RESPONSES after five bad commands");
    ring_write(0, REG_ERROR_RESPONSES, 16'h0000);
    ring_expect(0, REG_ERROR_RESPONSES, 16'h0000, "ERROR_RESPONSES cleared");

    // ECC counts: a partner block with a single error read as a hit, then one corrected and one
    // uncorrectable read, in every vault
    for (int v = 0; v < VAULTS; v++) begin
      partners[v] = fresh_block() | ADDRESS_WIDTH'(1);
      dram_inject(v, partners[v], v % 4, 3 + 8 * v, -1);
      reference.inject_error(v, partners[v], v % 4, 3 + 8 * v);
      u_link.push_read(v, partners[v] ^ ADDRESS_WIDTH'(1));
    end
    wait_quiet();
    for (int v = 0; v < VAULTS; v++) u_link.push_read(v, partners[v]);
    wait_quiet();
    for (int v = 0; v < VAULTS; v++) begin
      address = fresh_block();
      dram_inject(v, address, (v + 1) % 4, 5 + 9 * v, -1);
      reference.inject_error(v, address, (v + 1) % 4, 5 + 9 * v);
      u_link.push_read(v, address);
      address = fresh_block();
      dram_inject(v, address, 3 - v % 4, 2 + 7 * v, 64 + v % 8);
      reference.inject_error(v, address, 3 - v % 4, 2 + 7 * v, 64 + v % 8);
      u_link.push_read(v, address);
    end
    wait_quiet();
    #200;

    // the hit does not count again
    for (int v = 0; v < VAULTS; v++) begin
      ring_expect(v + 1, REG_ECC_CORRECTED, 16'd2, "ECC corrected count");
      ring_expect(v + 1, REG_ECC_UNCORRECTABLE, 16'd1, "ECC uncorrectable count");
    end
    if (reference.corrected_reads != 2 * VAULTS || reference.uncorrectable_reads != VAULTS)
      fail($sformatf("%0d corrected and %0d uncorrectable responses, %0d and %0d expected",
                     reference.corrected_reads, reference.uncorrectable_reads, 2 * VAULTS, VAULTS));

    // a clear of either count clears both, and counting starts again from zero
    for (int v = 0; v < VAULTS; v++)
      ring_write(v + 1, v % 2 == 0 ? REG_ECC_CORRECTED : REG_ECC_UNCORRECTABLE, 16'h0000);
    #200;
    for (int v = 0; v < VAULTS; v++) begin
      ring_expect(v + 1, REG_ECC_CORRECTED, 16'd0, "ECC corrected count after clear");
      ring_expect(v + 1, REG_ECC_UNCORRECTABLE, 16'd0, "ECC uncorrectable count after clear");
      address = fresh_block();
      dram_inject(v, address, 2, 11 + v, -1);
      reference.inject_error(v, address, 2, 11 + v);
      u_link.push_read(v, address);
    end
    wait_quiet();
    #200;
    for (int v = 0; v < VAULTS; v++) begin
      ring_expect(v + 1, REG_ECC_CORRECTED, 16'd1, "ECC corrected count after clear and one more error");
      ring_expect(v + 1, REG_ECC_UNCORRECTABLE, 16'd0, "ECC uncorrectable count after clear and one more error");
    end

    // refills in place, round by round in every vault. A pair whose first half has an uncorrectable word
    // leaves only its partner in the read buffer, and four new blocks bring the round-robin entry back to
    // the first half. The second read of the pair then refills the partner in place, now with a single
    // error that its hit must report. Seven installs a round move the round-robin entry on by one, so the
    // checks reach every entry, and the uncorrectable misses pass through every miss FIFO entry.
    for (int round = 0; round < READ_BUFFER_ENTRIES; round++) begin
      for (int v = 0; v < VAULTS; v++) begin
        pairs[v] = fresh_block();
        dram_inject(v, pairs[v], round % 4, 5 + v, 40 + round);
        reference.inject_error(v, pairs[v], round % 4, 5 + v, 40 + round);
        u_link.push_read(v, pairs[v]);
      end
      wait_answered();

      // the round-robin entry now rests on a block of the last round, which stays until it is replaced
      if (round > 0) begin
        for (int v = 0; v < VAULTS; v++) begin
          columns[v] = dram_columns[v];
          u_link.push_read(v, oldest[v]);
        end
        wait_answered();
        for (int v = 0; v < VAULTS; v++) begin
          if (dram_columns[v] != columns[v])
            fail($sformatf("vault %0d lost block 0x%06h from the read buffer before its entry was replaced", v,
                           oldest[v]));
        end
      end
      for (int k = 0; k < 2; k++) begin
        for (int v = 0; v < VAULTS; v++) begin
          address = fresh_block();
          if (k == 0) oldest[v] = address | ADDRESS_WIDTH'(1);
          u_link.push_read(v, address);
        end
        wait_answered();
      end

      // the partner is in the read buffer when its error is injected, which is safe only because the
      // next read of the pair refills it before the partner itself is read
      for (int v = 0; v < VAULTS; v++) begin
        dram_inject(v, pairs[v] | ADDRESS_WIDTH'(1), (round + 1) % 4, 7 + 3 * v, -1);
        reference.inject_error(v, pairs[v] | ADDRESS_WIDTH'(1), (round + 1) % 4, 7 + 3 * v);
        u_link.push_read(v, pairs[v]);
      end
      wait_answered();
      for (int v = 0; v < VAULTS; v++) begin
        columns[v] = dram_columns[v];
        u_link.push_read(v, pairs[v] | ADDRESS_WIDTH'(1));
      end
      wait_answered();
      for (int v = 0; v < VAULTS; v++) begin
        if (dram_columns[v] != columns[v])
          fail($sformatf("vault %0d read a partner refilled in place from the DRAM (round %0d)", v, round));
      end
    end

    // timing updates in mid-traffic
    traffic_vaults = '1;
    traffic_write_percent = 20;
    hot_percent = 30;
    traffic_depth = 8;
    traffic_on = 1;
    cycles_q(300);
    vault_timing(1, int'(REG_TRCD), 8);
    vault_timing(1, int'(REG_TRL), 7);
    vault_timing(6, int'(REG_TWL), 5);
    vault_timing(6, int'(REG_TRFC), 60);
    ring_expect(7, REG_TWL, 16'd5, "tWL of vault 6 in mid-traffic");

    // a write latency long enough that write data follows a read burst with no turnaround gap
    vault_timing(3, int'(REG_TWL), FAST_TIMING[REG_TRL] + 5);
    ring_expect(4, REG_TWL, 16'(FAST_TIMING[REG_TRL] + 5), "tWL of vault 3 in mid-traffic");
    ring_read(5, REG_ECC_CORRECTED, value);
    cycles_q(500);
    if (read_latency[1] != 7) fail($sformatf("vault 1 reads with tRL %0d after tRL 7 was written", read_latency[1]));
    vault_timing(1, int'(REG_TRCD), FAST_TIMING[REG_TRCD]);
    vault_timing(1, int'(REG_TRL), FAST_TIMING[REG_TRL]);
    vault_timing(6, int'(REG_TWL), FAST_TIMING[REG_TWL]);
    vault_timing(6, int'(REG_TRFC), FAST_TIMING[REG_TRFC]);
    vault_timing(3, int'(REG_TWL), FAST_TIMING[REG_TWL]);
    cycles_q(500);
    traffic_on = 0;
  endtask

  int exit_timing[TIMINGS];

  task automatic test_gating();
    logic [ADDRESS_WIDTH-1:0] address;
    int exits;
    longint from;
    longint settled;
    longint last;
    longint awake;
    longint flits;
    longint cycles;
    real rate;

    // known data and one corrected read in vault 5 before it sleeps
    for (int i = 0; i < 10; i++) begin
      address = fresh_block();
      u_link.push_write(5, address, random_block());
      written_vault.push_back(5);
      written_address.push_back(address);
    end
    address = fresh_block();
    dram_inject(5, address, 2, 17, -1);
    reference.inject_error(5, address, 2, 17);
    u_link.push_read(5, address);
    wait_quiet();

    // clear vault 5's enable in mid-traffic
    traffic_vaults = '1;
    traffic_write_percent = 20;
    hot_percent = 30;
    traffic_depth = 12;
    traffic_on = 1;
    u_link.keep_answers = 1;
    cycles_q(300);
    u_link.allow_disabled(5);
    from = u_link.accepted_requests;
    ring_write(0, REG_VAULT_ENABLE, 16'h00DF);
    settled = u_link.accepted_requests;
    vault_enable = 8'hDF;
    wait_awake(5, 0, "disable vault 5");
    if (!dram_asleep[5]) fail("vault 5 reported asleep with its DRAM out of self-refresh");

    // the other vaults keep the link busy
    flits = u_link.flits_received;
    cycles = q_cycle;
    cycles_q(1200);
    rate = real'(u_link.flits_received - flits) / real'(q_cycle - cycles);
    $display("FIGURE gated_flits_per_cycle %0.3f", rate);
    if (rate < 1.0) fail($sformatf("%0.3f FLITs a cycle with vault 5 gated", rate));

    // an ECC count read and clear reach a gated vault
    ring_expect(6, REG_ECC_CORRECTED, 16'd1, "ECC corrected count of gated vault 5");
    ring_write(6, REG_ECC_CORRECTED, 16'h0000);
    #200;
    ring_expect(6, REG_ECC_CORRECTED, 16'd0, "ECC corrected count of gated vault 5 after clear");
    if (!dram_asleep[5]) fail("vault 5 left self-refresh for a ring access");

    // a CLK_Q reset while vault 5 sleeps
    fork
      reset_pulse(1, 0, 0);
      begin
        #(RESET_NS - 5);
        push_after_reset();
      end
    join
    cycles_q(800);
    if (!dram_asleep[5]) fail("vault 5 woke on a CLK_Q reset");
    last = u_link.accepted_requests;
    check_transition(5, from, last, settled, 1, "disable vault 5");

    // wake it
    from = u_link.accepted_requests;
    exits = dram_exits[5];
    ring_write(0, REG_VAULT_ENABLE, 16'h00FF);
    settled = u_link.accepted_requests;
    vault_enable = 8'hFF;
    wait_awake(5, 1, "enable vault 5");
    if (dram_asleep[5] || dram_exits[5] == exits) fail("vault 5 awake without a self-refresh exit");
    cycles_q(800);
    traffic_on = 0;
    wait_quiet();
    check_transition(5, from, u_link.accepted_requests, settled, 0, "enable vault 5");
    u_link.disabled_allowed[5] = 0;
    resolve_unknown();
    read_back_written();

    // an idle vault disabled while requests for it arrive one at a time
    traffic_vaults = 8'h04;
    traffic_write_percent = 30;
    traffic_depth = 1;
    u_link.gap_percent = 80;
    for (int round = 0; round < 2; round++) begin
      u_link.answers.delete();
      traffic_on = 1;
      cycles_q(300 + 37 * round);
      u_link.allow_disabled(2);
      from = u_link.accepted_requests;
      ring_write(0, REG_VAULT_ENABLE, 16'h00FB);
      settled = u_link.accepted_requests;
      wait_awake(2, 0, "disable idle vault 2");
      cycles_q(300);
      last = u_link.decided_requests();
      ring_write(0, REG_VAULT_ENABLE, 16'h00FF);
      awake = u_link.accepted_requests;
      wait_awake(2, 1, "enable idle vault 2");
      cycles_q(300);
      traffic_on = 0;
      wait_quiet();
      check_transition(2, from, last, settled, 1, "disable idle vault 2");
      check_transition(2, last, u_link.accepted_requests, awake, 0, "enable idle vault 2");
      u_link.disabled_allowed[2] = 0;
      resolve_unknown();
    end
    u_link.gap_percent = 0;
    u_link.keep_answers = 0;

    // a vault disabled again while its wake waits out a long tXS
    exit_timing = FAST_TIMING;
    exit_timing[REG_TXS] = 300;
    program_timing('1, exit_timing);
    for (int v = 0; v < VAULTS; v++) u_link.push_read(v, fresh_block());
    wait_quiet();
    for (int gap = 1; gap <= 4; gap++) disable_in_wake(gap % 2 ? 6 : 1, gap);
  endtask

  // VAULT_ENABLE is set and cleared again by two frames gap + 2 CLK_R cycles apart, so that the vault sees its
  // sleep request return about 30 to 60 ns after its SRX, well inside tXS. With the request and ctl_asleep both
  // high the gate closes, so the vault must not report asleep before it has finished the wake and entered
  // self-refresh again. 2 x tREFI later it must be in self-refresh with one REF since the SRX.
  task automatic disable_in_wake(int vault, int gap);
    logic [15:0] disabled;
    int exits;
    int refreshes;
    int violations;
    disabled = 16'h00FF & ~(16'd1 << vault);
    ring_write(0, REG_VAULT_ENABLE, disabled);
    vault_enable = 8'(disabled);
    wait_awake(vault, 0, $sformatf("disable vault %0d", vault));
    if (!dram_asleep[vault]) fail($sformatf("vault %0d reported asleep with its DRAM out of self-refresh", vault));
    exits = dram_exits[vault];
    refreshes = dram_refreshes[vault];
    violations = dram_violations[vault];
    ring_bulk('{0, 0}, '{REG_VAULT_ENABLE, REG_VAULT_ENABLE}, '{16'h00FF, disabled}, gap);
    repeat (2 * exit_timing[REG_TREFI] + exit_timing[REG_TXS] + 100) @(posedge clk_v);
    if (dram_exits[vault] != exits + 1 || dram_refreshes[vault] != refreshes + 1)
      fail($sformatf("vault %0d disabled again in its wake: %0d SRX and %0d REF", vault, dram_exits[vault] - exits,
                     dram_refreshes[vault] - refreshes));
    if (!dram_asleep[vault] || dram_violations[vault] != violations)
      fail($sformatf("vault %0d disabled again in its wake: DRAM %s self-refresh with %0d violations", vault,
                     dram_asleep[vault] ? "in" : "out of", dram_violations[vault] - violations));
    wait_awake(vault, 0, $sformatf("vault %0d disabled again in its wake", vault));
    ring_write(0, REG_VAULT_ENABLE, 16'h00FF);
    vault_enable = '1;
    wait_awake(vault, 1, $sformatf("enable vault %0d", vault));
    u_link.push_read(vault, fresh_block());
    wait_quiet();
  endtask

  task automatic test_reset_q();
    traffic_vaults = '1;
    traffic_write_percent = 30;
    hot_percent = 30;
    traffic_depth = 8;
    track_writes = 1;
    traffic_on = 1;
    reset_in_traffic(1, 0, 0, 1);

    // two resets 200 ns apart, the second while the first is being recovered
    cycles_q(400);
    prepare_reset_state(4, 0);
    fork
      reset_pulse(1, 0, 0);
      begin
        #(RESET_NS - 5);
        push_after_reset();
      end
      begin
        #200;
        reset_pulse(1, 0, 0);
      end
      begin
        #(200 + RESET_NS - 5);
        push_after_reset();
      end
    join
    u_link.credits_prompt();
    cycles_q(400);
    reset_in_traffic(1, 0, 0, 0);
    cycles_q(300);
    reset_sweep(1, 0, 0, 12, 4.1, 0.3);

    // vault 3 spends most of its time refreshing, so requests that it takes as the reset arrives outlive
    // the reset, and its column may end the flush only once the vault is empty. The reset steps across the
    // edges at which the idle vault takes its first header.
    vault_timing(3, int'(REG_TRFC), RESET_TIMING[REG_TRFC]);
    vault_timing(3, int'(REG_TREFI), RESET_TIMING[REG_TRFC] + 20);
    #300;
    reset_sweep(1, 0, 0, 10, 0.3, 2.3, 3);
    vault_timing(3, int'(REG_TRFC), FAST_TIMING[REG_TRFC]);
    vault_timing(3, int'(REG_TREFI), FAST_TIMING[REG_TREFI]);
    traffic_on = 1;
    cycles_q(400);
    traffic_on = 0;
  endtask

  task automatic test_reset_v();
    traffic_vaults = '1;
    traffic_write_percent = 30;
    hot_percent = 30;
    traffic_depth = 8;
    track_writes = 1;
    traffic_on = 1;
    reset_in_traffic(0, 1, 0, 1);
    cycles_q(500);
    reset_in_traffic(0, 1, 0, 0);
    cycles_q(500);

    // in the cycle after a refresh and after an activate
    @(posedge clk_v iff dfi_command[3] == DFI_REF);
    @(posedge clk_v);
    #0.3;
    reset_pulse(0, 1, 0);
    traffic_on = 1;
    cycles_q(800);
    @(posedge clk_v iff dfi_command[6] == DFI_ACT);
    #0.4;
    reset_pulse(0, 1, 0);
    cycles_q(300);
    reset_sweep(0, 1, 0, 6, 7.3, 0.7);

    // a second CLK_V reset during the recovery from the first
    recovery_sweep(0, '{6.0, 100.0});
    reset_in_drain();
    reset_on_tag_slots();
    reset_in_walk();
    reset_chain('{5.6, 5.8, 6.0, 6.2, 6.4, 6.6, 6.8, 7.0});
    pool_turnover(2 * POOL_ENTRIES);
    traffic_on = 1;
    cycles_q(600);
    traffic_on = 0;
  endtask

  task automatic test_reset_r();
    logic [15:0] value;
    logic [ADDRESS_WIDTH-1:0] address;
    int corrected;
    bit returned;
    longint from;
    longint settled;
    longint last;
    longint awake;
    traffic_vaults = '1;
    traffic_write_percent = 30;
    hot_percent = 30;
    traffic_depth = 8;
    track_writes = 1;
    u_link.keep_answers = 1;
    traffic_on = 1;
    wait (programmed);

    // in mid-traffic, with a frame sent into the reset and one in the first cycle after it
    cycles_q(500);
    fork
      reset_pulse(0, 0, 1);
      begin
        repeat (3) @(posedge clk_r);
        u_ring.lost_frame(RING_READ, 0, REG_VAULT_ENABLE, 16'h0000);
      end
    join
    ring_after_reset();
    for (int index = 0; index < 4; index++)
      ring_expect(4, 8'(index), 16'(RESET_TIMING[index]), "vault 3 timing after a CLK_R reset");
    ring_expect(0, REG_VAULT_ENABLE, 16'h00FF, "VAULT_ENABLE after a CLK_R reset");
    cycles_q(500);

    // one corrected read counted in vault 5
    address = fresh_block();
    dram_inject(5, address, 1, 9, -1);
    reference.inject_error(5, address, 1, 9);
    corrected = reference.corrected_reads;
    u_link.push_read(5, address);
    for (int i = 0; i < 4000 && reference.corrected_reads == corrected; i++) @(posedge clk_q);
    #200;
    ring_expect(6, REG_ECC_CORRECTED, 16'd1, "ECC corrected count of vault 5");

    // gated vaults wake when VAULT_ENABLE returns to its reset value. A count clear sent to a gated vault
    // opens its gate and lands while it sleeps, so the CLK_R reset that follows cannot undo it.
    u_link.allow_disabled(5);
    u_link.allow_disabled(6);
    from = u_link.accepted_requests;
    ring_write(0, REG_VAULT_ENABLE, 16'h009F);
    settled = u_link.accepted_requests;
    vault_enable = 8'h9F;
    wait_awake(5, 0, "disable vault 5");
    wait_awake(6, 0, "disable vault 6");
    ring_write(6, REG_ECC_CORRECTED, 16'h0000);
    cycles_q(300);
    if (!dram_asleep[5]) fail("vault 5 left self-refresh for a count clear");
    last = u_link.decided_requests();
    reset_pulse(0, 0, 1);
    ring_after_reset();
    wait_awake(5, 1, "vault 5 after a CLK_R reset");
    wait_awake(6, 1, "vault 6 after a CLK_R reset");
    awake = u_link.accepted_requests;
    cycles_q(800);
    ring_expect(6, REG_ECC_CORRECTED, 16'd0, "ECC corrected count of vault 5, cleared asleep, after a CLK_R reset");
    ring_expect(6, REG_ECC_UNCORRECTABLE, 16'd0, "ECC uncorrectable count of vault 5 after a CLK_R reset");
    traffic_on = 0;
    wait_quiet();
    for (int v = 5; v <= 6; v++) begin
      check_transition(v, from, last, settled, 1, $sformatf("disable vault %0d", v));
      check_transition(v, last, u_link.accepted_requests, awake, 0, $sformatf("vault %0d woken by a CLK_R reset", v));
      u_link.disabled_allowed[v] = 0;
    end
    resolve_unknown();
    traffic_on = 1;

    // across each cycle of a timing update's way to the vault
    for (int k = 0; k < 3; k++) begin
      fork
        begin
          dram_set_timing(2, int'(REG_TRCD), 7);
          u_ring.access(RING_WRITE, 3, REG_TRCD, 16'd7, value, returned);
        end
        begin
          repeat (1 + k) @(posedge clk_r);
          #(1.7 * k);
          reset_pulse(0, 0, 1);
        end
      join
      ring_after_reset();
      ring_expect(3, REG_TRCD, 16'(RESET_TRCD), "tRCD of vault 2 after a CLK_R reset");
      cycles_q(300);
    end
    cycles_q(300);
    traffic_on = 0;
    u_link.keep_answers = 0;
  endtask

  // the first ring access after a reset may be lost while the node leaves reset, but never garbled
  task automatic ring_after_reset();
    bit returned;
    logic [15:0] value;
    for (int attempt = 0; attempt < 3; attempt++) begin
      u_ring.access(RING_READ, 0, REG_VAULT_ENABLE, 16'h0000, value, returned);
      if (!returned) continue;
      if (value != 16'h00FF) fail($sformatf("first ring read after a CLK_R reset returned 0x%04h", value));
      return;
    end
    fail("ring reads lost three times after a CLK_R reset");
  endtask

  task automatic test_reset_all();
    longint from;
    longint settled;
    longint last;
    longint awake;
    traffic_vaults = '1;
    traffic_write_percent = 30;
    hot_percent = 30;
    traffic_depth = 8;
    track_writes = 1;
    traffic_on = 1;
    wait (programmed);
    reset_in_traffic(1, 1, 1, 1);
    cycles_q(500);
    reset_in_traffic(1, 1, 0, 0);
    cycles_q(500);
    reset_sweep(1, 1, 1, 4, 9.7, 1.1);

    // a CLK_V reset during the recovery from a CLK_Q reset
    recovery_sweep(1, '{2.0, 6.0, 10.0});

    // CLK_V and CLK_R reset together while vault 5 sleeps in self-refresh
    u_link.keep_answers = 1;
    traffic_on = 1;
    cycles_q(300);
    u_link.allow_disabled(5);
    from = u_link.accepted_requests;
    ring_write(0, REG_VAULT_ENABLE, 16'h00DF);
    settled = u_link.accepted_requests;
    vault_enable = 8'hDF;
    wait_awake(5, 0, "disable vault 5");
    if (!dram_asleep[5]) fail("vault 5 asleep with its DRAM out of self-refresh");
    cycles_q(300);

    // a request still in the link port waits through the recovery and is admitted once VAULT_ENABLE
    // is all ones again, so the disabled window ends before the two that the port may hold
    last = u_link.decided_requests();
    reset_pulse(0, 1, 1);
    ring_after_reset();
    wait_awake(5, 1, "vault 5 after CLK_V and CLK_R resets");
    awake = u_link.accepted_requests;
    cycles_q(800);
    traffic_on = 0;
    wait_quiet();
    check_transition(5, from, last, settled, 1, "disable vault 5");
    check_transition(5, last, u_link.accepted_requests, awake, 0, "vault 5 woken by CLK_V and CLK_R resets");
    u_link.disabled_allowed[5] = 0;
    u_link.keep_answers = 0;
  endtask

  // run

  task automatic start();
    reference = new();
    u_link.reference = reference;
    vault_enable = '1;
    bulk_active = 0;
    bulk_valid = 0;
    bulk_data = '0;
    traffic_on = 0;
    track_writes = 0;
    sequential = 0;
    fresh_row = 0;
    traffic_vaults = '1;
    traffic_write_percent = 20;
    traffic_depth = 8;
    hot_percent = 20;

    // every domain in reset together, released in turn
    rst_v_n = 0;
    rst_q_n = 0;
    rst_r_n = 0;
    #100;
    rst_q_n = 1;
    #7.3;
    rst_v_n = 1;
    #11.9;
    rst_r_n = 1;
    repeat (4) @(posedge clk_r);

    // traffic may start at once: a vault makes a gap between requests to take a new set
    fork
      begin
        program_timing('1, FAST_TIMING);
        #200;
        programmed = 1;
        commit_after_refresh('1);
      end
    join_none
  endtask

  task automatic finish();
    int violations;
    traffic_on = 0;
    u_link.credits_prompt();
    wait_quiet();
    resolve_unknown();
    read_back_written();
    if (reference.pending.size() != 0) fail($sformatf("%0d tags never answered", reference.pending.size()));
    violations = 0;
    for (int v = 0; v < VAULTS; v++) violations += dram_violations[v];
    $display("%s: %0d reads, %0d writes, %0d error responses checked", test, reference.checked_reads,
             reference.checked_writes, reference.checked_errors);
    $display("%s: %0d resets, %0d with a packet half sent, %0d blocks checked after lost writes", test,
             resets_done, half_sent_packets, candidate_checks);
    if (reference.checked_reads + reference.checked_writes < 50) fail("fewer than 50 responses checked");
    if (violations != 0) fail($sformatf("%0d DRAM model violations", violations));
    if (u_ring.errors != 0) fail($sformatf("%0d ring errors", u_ring.errors));
    if (u_link.failures != 0) fail($sformatf("%0d link errors", u_link.failures));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    failures = 0;
    q_cycle = 0;
    v_cycle = 0;
    resets_v = 0;
    reset_generation = 0;
    half_sent_packets = 0;
    candidate_checks = 0;
    resets_done = 0;
    stall_reference = 0;
    stall_packets = 0;
    v_reset_cycles = 0;
    last_column_cycle = 0;
    programmed = 0;
    for (int v = 0; v < VAULTS; v++) begin
      dram_columns[v] = 0;
      dram_refreshes[v] = 0;
      dram_acts[v] = 0;
      dram_exits[v] = 0;
      dram_violations[v] = 0;
      dram_asleep[v] = 0;
      read_latency[v] = 0;
    end
    timing_epoch = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    case (test)
      "workload": watchdog_ns = 20000;
      "tag_span", "reset_v", "gating": watchdog_ns = 40000;
      default: watchdog_ns = 30000;
    endcase
    start();
    case (test)
      "workload": test_workload();
      "tag_span": test_tag_span();
      "one_vault": test_one_vault();
      "reset_q": test_reset_q();
      "reset_v": test_reset_v();
      "reset_r": test_reset_r();
      "reset_all": test_reset_all();
      "gating": test_gating();
      "credits": test_credits();
      "ring": test_ring();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
