module mvc_dram_model
  import mvc_pkg::*;
  import mvc_ref_model::*;
#(
  parameter int VAULT = 0,
  parameter int READ_LATENCY_MIN = 2,
  parameter int READ_LATENCY_MAX = 4,
  parameter bit CHECK_RESET_OUTPUTS = 1,
  parameter bit CHECK_RESTART = 1,
  parameter bit CHECK_WRITE_ECC = 1,
  parameter bit KEEP_LOGS = 1
) (
  input  logic                         clk,
  input  logic                         controller_reset_n,
  input  logic [3:0]                   dfi_command,
  input  logic [BANK_WIDTH-1:0]        dfi_bank,
  input  logic [DFI_ADDRESS_WIDTH-1:0] dfi_address,
  input  logic                         dfi_wrdata_en,
  input  logic [BEAT_WIDTH-1:0]        dfi_wrdata,
  input  logic                         dfi_rddata_en,
  output logic                         dfi_rddata_valid,
  output logic [BEAT_WIDTH-1:0]        dfi_rddata
);

  localparam int TIMINGS = 14;
  localparam int FOREVER = 1 << 30;

  typedef struct {
    longint issued;
    logic [ADDRESS_WIDTH-1:0] address;
  } burst_t;

  typedef struct {
    longint at;
    beat_t beat;
  } return_t;

  // timing in force: every value written since the last commit is allowed
  int timing_low[TIMINGS];
  int timing_high[TIMINGS];
  int timing_latest[TIMINGS];
  int read_latencies[$];
  int write_latencies[$];

  // bank state
  bit bank_active[BANKS];
  logic [ROW_WIDTH-1:0] bank_row[BANKS];
  longint bank_act_time[BANKS];
  longint bank_precharge_start[BANKS];
  longint bank_ready[BANKS];
  longint act_history[$];
  longint last_act;
  longint command_blocked_since;
  longint command_blocked_until;
  string command_blocked_by;
  bit self_refresh;
  longint self_refresh_exit;
  longint refresh_reference;

  // data bus
  burst_t reads_waiting[$];
  burst_t writes_waiting[$];
  longint read_window_start;
  logic [ADDRESS_WIDTH-1:0] read_window_address;
  bit read_window_open;
  longint write_window_start;
  logic [ADDRESS_WIDTH-1:0] write_window_address;
  bit write_window_open;
  longint last_read_beat;
  longint last_write_beat;
  return_t returns[$];
  int return_latency;
  int fixed_latency;

  // restart after a controller reset: SRX, PREA, REF before anything else
  bit reset_seen;
  bit started;
  int restart_step;
  longint restart_ready;

  // storage and observation
  stored_block_t storage[int];
  longint cycle;
  int violations;
  int act_count;
  int read_count;
  int write_count;
  int refresh_count;
  int precharge_all_count;
  int self_refresh_entry_count;
  int self_refresh_exit_count;
  logic [ADDRESS_WIDTH-1:0] read_log[$];
  logic [ADDRESS_WIDTH-1:0] write_log[$];

  function automatic int field_width(int index);
    if (index == int'(REG_TREFI)) return 16;
    if (index == int'(REG_TRFC) || index == int'(REG_TXS)) return 10;
    return 6;
  endfunction

  function automatic int reset_timing(int index);
    case (index)
      int'(REG_TRCD): return RESET_TRCD;
      int'(REG_TRP): return RESET_TRP;
      int'(REG_TRAS): return RESET_TRAS;
      int'(REG_TRC): return RESET_TRC;
      int'(REG_TRRD): return RESET_TRRD;
      int'(REG_TFAW): return RESET_TFAW;
      int'(REG_TRL): return RESET_TRL;
      int'(REG_TWL): return RESET_TWL;
      int'(REG_TWR): return RESET_TWR;
      int'(REG_TRTP): return RESET_TRTP;
      int'(REG_TWTR): return RESET_TWTR;
      int'(REG_TRFC): return RESET_TRFC;
      int'(REG_TREFI): return RESET_TREFI;
      default: return RESET_TXS;
    endcase
  endfunction

  function automatic void add_latency(ref int latencies[$], input int value);
    foreach (latencies[i]) begin
      if (latencies[i] == value) return;
    end
    latencies.push_back(value);
  endfunction

  // timing API

  function automatic void set_timing(int index, int value);
    int masked;
    masked = value & ((1 << field_width(index)) - 1);
    timing_latest[index] = masked;
    if (masked < timing_low[index]) timing_low[index] = masked;
    if (masked > timing_high[index]) timing_high[index] = masked;
    if (index == int'(REG_TRL)) add_latency(read_latencies, masked);
    if (index == int'(REG_TWL)) add_latency(write_latencies, masked);
  endfunction

  function automatic void commit_timing();
    for (int i = 0; i < TIMINGS; i++) begin
      timing_low[i] = timing_latest[i];
      timing_high[i] = timing_latest[i];
    end
    read_latencies.delete();
    read_latencies.push_back(timing_latest[REG_TRL]);
    write_latencies.delete();
    write_latencies.push_back(timing_latest[REG_TWL]);
  endfunction

  function automatic int timing(int index);
    return timing_latest[index];
  endfunction

  // storage API

  function automatic stored_block_t peek(logic [ADDRESS_WIDTH-1:0] address);
    if (storage.exists(int'(address))) return storage[int'(address)];
    return encode_block(initial_block(VAULT, address));
  endfunction

  function automatic void inject(logic [ADDRESS_WIDTH-1:0] address, int word, int bit_a, int bit_b = -1);
    stored_block_t stored;
    stored = peek(address);
    stored[72*word + bit_a] = ~stored[72*word + bit_a];
    if (bit_b >= 0) stored[72*word + bit_b] = ~stored[72*word + bit_b];
    storage[int'(address)] = stored;
  endfunction

  function automatic bit banks_idle();
    for (int b = 0; b < BANKS; b++) begin
      if (bank_active[b] || bank_ready[b] > cycle) return 0;
    end
    return reads_waiting.size() == 0 && writes_waiting.size() == 0 && !read_window_open && !write_window_open
        && returns.size() == 0;
  endfunction

  function automatic bit banks_precharged();
    for (int b = 0; b < BANKS; b++) begin
      if (bank_active[b] || bank_precharge_start[b] > cycle) return 0;
    end
    return 1;
  endfunction

  function automatic void violation(string message);
    violations++;
    $error("dram %0d cycle %0d: %s", VAULT, cycle, message);
  endfunction

  function automatic longint max2(longint a, longint b);
    return a > b ? a : b;
  endfunction

  initial begin
    for (int i = 0; i < TIMINGS; i++) begin
      timing_latest[i] = reset_timing(i);
      timing_low[i] = reset_timing(i);
      timing_high[i] = reset_timing(i);
    end
    read_latencies.push_back(RESET_TRL);
    write_latencies.push_back(RESET_TWL);
    for (int b = 0; b < BANKS; b++) begin
      bank_active[b] = 0;
      bank_row[b] = '0;
      bank_act_time[b] = -FOREVER;
      bank_precharge_start[b] = 0;
      bank_ready[b] = 0;
    end
    last_act = -FOREVER;
    command_blocked_since = 0;
    command_blocked_until = 0;
    command_blocked_by = "";
    self_refresh = 0;
    self_refresh_exit = -FOREVER;
    refresh_reference = 0;
    read_window_open = 0;
    write_window_open = 0;
    last_read_beat = -FOREVER;
    last_write_beat = -FOREVER;
    return_latency = READ_LATENCY_MIN;
    fixed_latency = 0;
    reset_seen = 0;
    started = 0;
    restart_step = 0;
    restart_ready = 0;
    cycle = 0;
    violations = 0;
    act_count = 0;
    read_count = 0;
    write_count = 0;
    refresh_count = 0;
    precharge_all_count = 0;
    self_refresh_entry_count = 0;
    self_refresh_exit_count = 0;
    dfi_rddata_valid = 0;
    dfi_rddata = '0;
  end

  // commands

  function automatic void check_restart(logic [3:0] command);
    if (!CHECK_RESTART || restart_step == 0 || command == DFI_NOP) return;
    case (restart_step)
      1: if (command != DFI_SRX) violation($sformatf("command %0d after reset before SRX", command));
      2: if (command != DFI_PREA) violation($sformatf("command %0d after reset between SRX and PREA", command));
      3: begin
        if (command != DFI_REF) violation($sformatf("command %0d after reset between PREA and REF", command));
        restart_ready = cycle + RESET_TRFC;
      end
      default: ;
    endcase
    restart_step = restart_step == 3 ? 0 : restart_step + 1;
  endfunction

  function automatic void do_command(logic [3:0] command, logic [BANK_WIDTH-1:0] bank,
                                     logic [DFI_ADDRESS_WIDTH-1:0] address);
    int b;
    logic [ADDRESS_WIDTH-1:0] block;
    bit restarting;
    b = int'(bank);
    if (command == DFI_NOP) return;
    restarting = restart_step != 0;
    check_restart(command);

    if (command > DFI_SRX) begin
      violation($sformatf("command code %0d", command));
      return;
    end
    if (self_refresh && command != DFI_SRX) begin
      violation($sformatf("command %0d in self-refresh", command));
      return;
    end
    if (command != DFI_SRX && cycle < command_blocked_until) begin
      violation($sformatf("command %0d %0d cycles after %s", command, cycle - command_blocked_since,
                          command_blocked_by));
    end
    if (command inside {DFI_PREA, DFI_REF, DFI_SRE, DFI_SRX} && (bank != 0 || address != 0)) begin
      violation($sformatf("command %0d with bank %0d address 0x%04h", command, bank, address));
    end

    case (command)
      DFI_ACT: begin
        act_count++;
        if (bank_active[b]) violation($sformatf("ACT to open bank %0d", b));
        if (cycle < bank_ready[b]) violation($sformatf("ACT to bank %0d %0d cycles before it is precharged",
                                                       b, bank_ready[b] - cycle));
        if (cycle - bank_act_time[b] < timing_low[REG_TRC])
          violation($sformatf("ACT to bank %0d %0d cycles after its ACT (tRC %0d)", b, cycle - bank_act_time[b],
                              timing_low[REG_TRC]));
        if (cycle - last_act < timing_low[REG_TRRD])
          violation($sformatf("ACT %0d cycles after an ACT (tRRD %0d)", cycle - last_act, timing_low[REG_TRRD]));
        if (act_history.size() >= 4 && cycle - act_history[act_history.size() - 4] < timing_low[REG_TFAW])
          violation($sformatf("fifth ACT in %0d cycles (tFAW %0d)", cycle - act_history[act_history.size() - 4],
                              timing_low[REG_TFAW]));
        act_history.push_back(cycle);
        if (act_history.size() > 4) void'(act_history.pop_front());
        last_act = cycle;
        bank_active[b] = 1;
        bank_row[b] = address;
        bank_act_time[b] = cycle;
        bank_precharge_start[b] = FOREVER;
      end

      DFI_RDA, DFI_WRA: begin
        if (address[DFI_ADDRESS_WIDTH-1:COLUMN_WIDTH] != 0)
          violation($sformatf("column command with address 0x%04h", address));
        block = {bank_row[b], bank, address[COLUMN_WIDTH-1:0]};
        if (!bank_active[b]) begin
          violation($sformatf("%s to bank %0d, which is not active", command == DFI_RDA ? "RDA" : "WRA", b));
        end else if (cycle - bank_act_time[b] < timing_low[REG_TRCD]) begin
          violation($sformatf("%s to bank %0d %0d cycles after ACT (tRCD %0d)", command == DFI_RDA ? "RDA" : "WRA",
                              b, cycle - bank_act_time[b], timing_low[REG_TRCD]));
        end
        bank_active[b] = 0;
        if (command == DFI_RDA) begin
          read_count++;
          if (writes_waiting.size() != 0 || write_window_open)
            violation("RDA while write data is still due");
          else if (cycle - last_write_beat < timing_low[REG_TWTR])
            violation($sformatf("RDA %0d cycles after the last write beat (tWTR %0d)", cycle - last_write_beat,
                                timing_low[REG_TWTR]));
          bank_precharge_start[b] = max2(bank_act_time[b] + timing_low[REG_TRAS], cycle + timing_low[REG_TRTP]);
          reads_waiting.push_back('{cycle, block});
          if (KEEP_LOGS) read_log.push_back(block);
        end else begin
          bank_precharge_start[b] = max2(bank_act_time[b] + timing_low[REG_TRAS],
                                         cycle + write_latencies[0] + 2 + timing_low[REG_TWR]);
          foreach (write_latencies[i]) begin
            if (cycle + write_latencies[i] + 2 + timing_low[REG_TWR] < bank_precharge_start[b])
              bank_precharge_start[b] = max2(bank_act_time[b] + timing_low[REG_TRAS],
                                             cycle + write_latencies[i] + 2 + timing_low[REG_TWR]);
          end
          writes_waiting.push_back('{cycle, block});
        end
        bank_ready[b] = bank_precharge_start[b] + timing_low[REG_TRP];
      end

      DFI_PREA: begin
        precharge_all_count++;
        for (int i = 0; i < BANKS; i++) begin
          if (bank_active[i] && cycle - bank_act_time[i] < timing_low[REG_TRAS])
            violation($sformatf("PREA %0d cycles after ACT to bank %0d (tRAS %0d)", cycle - bank_act_time[i], i,
                                timing_low[REG_TRAS]));
          if (!bank_active[i] && bank_precharge_start[i] > cycle)
            violation($sformatf("PREA before the auto-precharge of bank %0d", i));
          bank_active[i] = 0;
          bank_precharge_start[i] = cycle;
          bank_ready[i] = max2(bank_ready[i], cycle + timing_low[REG_TRP]);
        end
      end

      DFI_REF, DFI_SRE: begin
        for (int i = 0; i < BANKS; i++) begin
          if (bank_active[i] || cycle < bank_ready[i]) begin
            violation($sformatf("%s with bank %0d not precharged", command == DFI_REF ? "REF" : "SRE", i));
            break;
          end
        end
        if (command == DFI_REF) begin
          refresh_count++;
          if (!restarting && cycle - refresh_reference > 2 * timing_high[REG_TREFI])
            violation($sformatf("REF %0d cycles after the last (tREFI %0d)", cycle - refresh_reference,
                                timing_high[REG_TREFI]));
          refresh_reference = cycle;
          command_blocked_since = cycle;
          command_blocked_until = cycle + timing_low[REG_TRFC];
          command_blocked_by = "REF";
        end else begin
          self_refresh_entry_count++;
          self_refresh = 1;
        end
      end

      DFI_SRX: begin
        self_refresh_exit_count++;
        if (self_refresh) begin
          refresh_reference = cycle;
          self_refresh_exit = cycle;
        end
        self_refresh = 0;
        if (cycle + timing_low[REG_TXS] >= command_blocked_until) begin
          command_blocked_since = cycle;
          command_blocked_until = cycle + timing_low[REG_TXS];
          command_blocked_by = "SRX";
        end
      end

      default: ;
    endcase
  endfunction

  // read data enables

  function automatic bit read_latency_allowed(int latency);
    foreach (read_latencies[i]) begin
      if (read_latencies[i] == latency) return 1;
    end
    return 0;
  endfunction

  function automatic bit write_latency_allowed(int latency);
    foreach (write_latencies[i]) begin
      if (write_latencies[i] == latency) return 1;
    end
    return 0;
  endfunction

  function automatic int max_latency(int latencies[$]);
    int result;
    result = 0;
    foreach (latencies[i]) begin
      if (latencies[i] > result) result = latencies[i];
    end
    return result;
  endfunction

  function automatic void start_read_window();
    stored_block_t requested;
    stored_block_t partner;
    longint first;
    read_window_start = cycle;
    read_window_address = reads_waiting[0].address;
    read_window_open = 1;
    void'(reads_waiting.pop_front());
    if (cycle - last_write_beat < 2) violation("no idle cycle between write beats and read beats");
    last_read_beat = cycle + READ_BEATS - 1;

    if (returns.size() == 0) begin
      if (fixed_latency != 0) return_latency = fixed_latency;
      else return_latency = $urandom_range(READ_LATENCY_MAX, READ_LATENCY_MIN);
    end
    first = cycle + return_latency - 1;
    if (returns.size() != 0 && first <= returns[$].at) first = returns[$].at + 1;
    requested = peek(read_window_address);
    partner = peek(read_window_address ^ 1);
    returns.push_back('{first, stored_beat(requested, 0)});
    returns.push_back('{first + 1, stored_beat(requested, 1)});
    returns.push_back('{first + 2, stored_beat(partner, 0)});
    returns.push_back('{first + 3, stored_beat(partner, 1)});
  endfunction

  function automatic void do_read_enable(logic enable, bit in_reset);
    bit covered;
    if (read_window_open && cycle > read_window_start + READ_BEATS - 1) read_window_open = 0;
    covered = read_window_open;
    if (covered && !enable) begin
      if (!in_reset) violation($sformatf("rddata_en low in beat %0d of a read", cycle - read_window_start));
      read_window_open = 0;
    end
    if (!covered && enable) begin
      if (reads_waiting.size() == 0) begin
        violation("rddata_en with no read due");
      end else if (!read_latency_allowed(int'(cycle - reads_waiting[0].issued))) begin
        violation($sformatf("rddata_en %0d cycles after RDA (tRL %0d)", cycle - reads_waiting[0].issued,
                            read_latencies[$]));
        void'(reads_waiting.pop_front());
      end else begin
        start_read_window();
      end
    end
    if (reads_waiting.size() != 0 && cycle - reads_waiting[0].issued > max_latency(read_latencies)) begin
      if (!in_reset) violation($sformatf("no rddata_en for the RDA of cycle %0d", reads_waiting[0].issued));
      void'(reads_waiting.pop_front());
    end
  endfunction

  // write data

  function automatic void check_written_word(logic [71:0] word);
    logic [63:0] data;
    bit corrected;
    bit uncorrectable;
    if (!CHECK_WRITE_ECC) return;
    secded_decode(word, data, corrected, uncorrectable);
    if (corrected || uncorrectable) violation($sformatf("written word 0x%018h has wrong check bits", word));
  endfunction

  function automatic void do_write_enable(logic enable, beat_t beat, bit in_reset);
    stored_block_t stored;
    int b;
    if (write_window_open && cycle > write_window_start + WRITE_BEATS - 1) write_window_open = 0;
    if (write_window_open && !enable) begin
      if (!in_reset) violation("wrdata_en low in the second beat of a write");
      write_window_open = 0;
    end
    if (!write_window_open && enable) begin
      if (writes_waiting.size() == 0) begin
        violation("wrdata_en with no write due");
        return;
      end
      if (!write_latency_allowed(int'(cycle - writes_waiting[0].issued))) begin
        violation($sformatf("wrdata_en %0d cycles after WRA (tWL %0d)", cycle - writes_waiting[0].issued,
                            write_latencies[$]));
      end
      if (cycle - last_read_beat < 2) violation("no idle cycle between read beats and write beats");
      write_window_start = cycle;
      write_window_address = writes_waiting[0].address;
      write_window_open = 1;
      b = int'(write_window_address[COLUMN_WIDTH +: BANK_WIDTH]);
      bank_precharge_start[b] = max2(bank_act_time[b] + timing_low[REG_TRAS], cycle + 2 + timing_low[REG_TWR]);
      bank_ready[b] = bank_precharge_start[b] + timing_low[REG_TRP];
      void'(writes_waiting.pop_front());
    end
    if (write_window_open && enable) begin
      stored = peek(write_window_address);
      stored[BEAT_WIDTH*int'(cycle - write_window_start) +: BEAT_WIDTH] = beat;
      storage[int'(write_window_address)] = stored;
      check_written_word(beat[71:0]);
      check_written_word(beat[143:72]);
      last_write_beat = cycle;
      if (cycle == write_window_start + WRITE_BEATS - 1) begin
        write_count++;
        if (KEEP_LOGS) write_log.push_back(write_window_address);
      end
    end
    if (writes_waiting.size() != 0 && cycle - writes_waiting[0].issued > max_latency(write_latencies)) begin
      if (!in_reset) violation($sformatf("no wrdata_en for the WRA of cycle %0d", writes_waiting[0].issued));
      void'(writes_waiting.pop_front());
    end
  endfunction

  // controller reset

  always @(posedge clk) begin
    logic [3:0] command;
    logic [BANK_WIDTH-1:0] bank;
    logic [DFI_ADDRESS_WIDTH-1:0] address;
    logic write_enable;
    logic read_enable;
    beat_t write_beat;
    bit in_reset;
    bit ignore;
    command = dfi_command;
    bank = dfi_bank;
    address = dfi_address;
    write_enable = dfi_wrdata_en;
    write_beat = dfi_wrdata;
    read_enable = dfi_rddata_en;
    in_reset = controller_reset_n !== 1'b1;

    // the outputs mean nothing until the first reset has acted on them
    ignore = !started;
    if (in_reset && reset_seen) started = 1;

    // a command in the first cycle of a reset was issued before it and still counts
    if (in_reset) begin
      // the restart runs on the reset values, then the vault reloads the programmed set
      if (!reset_seen) begin
        for (int i = 0; i < TIMINGS; i++) begin
          int programmed;
          programmed = timing_latest[i];
          set_timing(i, reset_timing(i));
          timing_latest[i] = programmed;
        end
        restart_step = 0;
      end else if (CHECK_RESET_OUTPUTS && (command !== DFI_NOP || write_enable !== 1'b0 || read_enable !== 1'b0)) begin
        violation($sformatf("command %0d, wrdata_en %0d, rddata_en %0d while the controller is in reset", command,
                            write_enable, read_enable));
      end
    end else if (reset_seen) begin
      reads_waiting.delete();
      writes_waiting.delete();
      read_window_open = 0;
      write_window_open = 0;
      restart_step = 1;
    end

    if (!ignore) begin
      if ($isunknown({command, write_enable, read_enable}) || command != DFI_NOP && $isunknown({bank, address})) begin
        if (!in_reset) violation($sformatf("unknown command %b, bank, address or data enable", command));
      end else begin
        do_command(command, bank, address);
        do_read_enable(read_enable, in_reset);
        do_write_enable(write_enable, write_beat, in_reset);
      end
    end
    reset_seen = in_reset;

    if (!self_refresh && !in_reset && restart_step == 0 && cycle - refresh_reference > 2 * timing_high[REG_TREFI]) begin
      violation($sformatf("no REF for %0d cycles (tREFI %0d)", cycle - refresh_reference, timing_high[REG_TREFI]));
      refresh_reference = cycle;
    end

    // the vault must ignore rddata while rddata_valid is low
    if (returns.size() != 0 && returns[0].at == cycle) begin
      dfi_rddata_valid <= 1'b1;
      dfi_rddata <= returns[0].beat;
      void'(returns.pop_front());
    end else begin
      dfi_rddata_valid <= 1'b0;
      dfi_rddata <= {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    end
    cycle++;
  end

endmodule
