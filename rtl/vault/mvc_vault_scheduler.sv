module mvc_vault_scheduler
  import mvc_pkg::*;
#(
  parameter int MISS_ENTRIES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [5:0]                   t_rcd,
  input  logic [5:0]                   t_rp,
  input  logic [5:0]                   t_ras,
  input  logic [5:0]                   t_rc,
  input  logic [5:0]                   t_rrd,
  input  logic [5:0]                   t_faw,
  input  logic [5:0]                   t_rl,
  input  logic [5:0]                   t_wl,
  input  logic [5:0]                   t_wr,
  input  logic [5:0]                   t_rtp,
  input  logic [5:0]                   t_wtr,
  input  logic [9:0]                   t_rfc,
  input  logic [15:0]                  t_refi,
  input  logic [9:0]                   t_xs,
  input  logic                         timing_applied,
  input  logic                         timing_pending,
  output logic                         timing_quiet,

  output logic [BANKS-1:0]             bank_ready,
  output logic                         act_enable,
  input  logic                         act_valid,
  input  logic [3:0]                   act_index,
  input  logic [ROW_WIDTH-1:0]         act_row,
  input  logic [BANK_WIDTH-1:0]        act_bank,
  input  logic [COLUMN_WIDTH-1:0]      act_column,
  input  logic                         act_write,
  input  logic                         act_slot,
  input  logic [TAG_WIDTH-1:0]         act_tag,
  output logic                         act_issue,
  output logic                         column_head_valid,
  output logic [3:0]                   column_head_index,
  input  logic                         link_valid,

  output logic                         write_done,
  output logic [3:0]                   write_done_index,
  output logic                         write_start,
  output logic                         write_start_slot,

  input  logic [$clog2(MISS_ENTRIES+1)-1:0] miss_free,
  output logic                         miss_reserve,
  output logic                         miss_reserve_link,
  output logic [TAG_WIDTH-1:0]         miss_reserve_tag,
  output logic [3:0]                   miss_reserve_index,
  input  logic                         response_room,
  output logic                         response_reserve,
  output logic                         response_push,
  output logic [TAG_WIDTH-1:0]         response_tag,

  input  logic                         sleep_request,
  input  logic                         vault_empty,
  input  logic                         snapshot_current,
  output logic                         asleep,
  output logic                         restarting,
  output logic                         dozing,

  output logic [3:0]                   dfi_command,
  output logic [BANK_WIDTH-1:0]        dfi_bank,
  output logic [DFI_ADDRESS_WIDTH-1:0] dfi_address,
  output logic                         dfi_rddata_en
);

  localparam int OPEN_ROWS = 4;
  localparam int MISS_COUNT_WIDTH = $clog2(MISS_ENTRIES + 1);

  typedef enum logic [2:0] {
    STATE_EXIT,
    STATE_PRECHARGE,
    STATE_REFRESH,
    STATE_RUN,
    STATE_SLEEP
  } state_t;

  // derived command distances
  logic [6:0]  act_to_act_q;
  logic [6:0]  read_recovery_q;
  logic [7:0]  write_recovery_q;
  logic [6:0]  read_to_write_q;
  logic [6:0]  write_to_read_q;
  logic        settling_q;

  // timers
  logic [7:0]  bank_timer_q [BANKS];
  logic [BANKS-1:0] bank_open_q;
  logic [5:0]  rrd_timer_q;
  logic [5:0]  faw_timer_q [4];
  logic [1:0]  faw_pointer_q;
  logic [6:0]  read_wait_q;
  logic [6:0]  write_wait_q;
  logic [9:0]  lockout_q;
  logic [15:0] refresh_count_q;
  logic        refresh_due_q;
  state_t      state_q;
  logic        waking_q;
  logic        restart_q;
  logic        sleep_q;

  // rows opened and waiting for their column command, in activate order
  logic [2:0]             open_count_q;
  logic [3:0]             open_index_q [OPEN_ROWS];
  logic [BANK_WIDTH-1:0]  open_bank_q [OPEN_ROWS];
  logic [COLUMN_WIDTH-1:0] open_column_q [OPEN_ROWS];
  logic                   open_write_q [OPEN_ROWS];
  logic                   open_slot_q [OPEN_ROWS];
  logic [TAG_WIDTH-1:0]   open_tag_q [OPEN_ROWS];
  logic [5:0]             open_rcd_q [OPEN_ROWS];

  // data bus windows
  logic [MISS_ENTRIES-1:0] read_window_q;
  logic [5:0]              read_delay_q [MISS_ENTRIES];
  logic [1:0]              read_beats_q;
  logic [1:0]              write_window_q;
  logic [5:0]              write_delay_q [2];
  logic                    write_slot_q [2];
  logic [TAG_WIDTH-1:0]    write_tag_q [2];
  logic                    response_due_q;
  logic [TAG_WIDTH-1:0]    response_due_tag_q;
  logic [1:0]              write_free;

  logic        lockout_zero;
  logic        banks_idle;
  logic        head_valid;
  logic        column_ok;
  logic        act_ok;
  logic        issue_read;
  logic        issue_write;
  logic        issue_refresh;
  logic        issue_precharge;
  logic        issue_exit;
  logic        issue_enter;
  logic        sleep_ok;
  logic [7:0]  recovery;
  logic [7:0]  head_timer;
  logic [7:0]  column_timer;
  logic        read_start;
  logic [MISS_ENTRIES-1:0] read_free;
  logic [MISS_ENTRIES-1:0] read_allocate;
  logic [1:0]  write_allocate;
  logic        pop;
  logic        push;

  function automatic logic [5:0] decrement(input logic [5:0] value);
    return (value == 6'd0) ? 6'd0 : value - 6'd1;
  endfunction

  function automatic logic [6:0] max7(input logic [6:0] a, input logic [6:0] b);
    return (a > b) ? a : b;
  endfunction

  // derived distances, registered from the copy, so commands pause for the cycle after a change
  always_ff @(posedge clk) begin
    logic [6:0] write_turn;
    logic [6:0] write_turn_bus;
    logic [6:0] read_turn;
    act_to_act_q <= max7({1'b0, t_rc}, {1'b0, t_ras} + {1'b0, t_rp});
    read_recovery_q <= {1'b0, t_rtp} + {1'b0, t_rp};
    write_recovery_q <= {2'b00, t_wl} + {2'b00, t_wr} + {2'b00, t_rp} + 8'd2;
    read_turn = {1'b0, t_rl} + 7'd5;
    read_to_write_q <= (read_turn > {1'b0, t_wl} + 7'd1) ? read_turn - {1'b0, t_wl} : 7'd1;
    write_turn = {1'b0, t_wl} + {1'b0, t_wtr} + 7'd1;
    write_turn_bus = {1'b0, t_wl} + 7'd3;
    write_to_read_q <= (write_turn_bus > write_turn + {1'b0, t_rl}) ? write_turn_bus - {1'b0, t_rl} : write_turn;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settling_q <= 1'b1;
    end else begin
      settling_q <= timing_applied;
    end
  end

  // every timer holds the remaining distance to its next command, which may issue when the timer is at most one
  assign lockout_zero = lockout_q <= 10'd1;

  always_comb begin
    banks_idle = ~|bank_open_q;
    for (int b = 0; b < BANKS; b++) begin
      banks_idle = banks_idle & (bank_timer_q[b] <= 8'd1);
      bank_ready[b] = (bank_timer_q[b] <= 8'd1) & ~bank_open_q[b];
    end
  end

  // column command for the oldest open row
  assign head_valid = open_count_q != 3'd0;
  assign column_head_valid = head_valid;
  assign column_head_index = open_index_q[0];

  always_comb begin
    column_ok = head_valid & (open_rcd_q[0] <= 6'd1) & lockout_zero & ~settling_q;
    column_ok = column_ok & ((state_q == STATE_RUN) | (state_q == STATE_REFRESH));
    if (open_write_q[0]) begin
      column_ok = column_ok & (write_wait_q <= 7'd1) & response_room;
    end else begin
      column_ok = column_ok & (read_wait_q <= 7'd1) & (miss_free != '0);
    end
  end

  assign issue_read = column_ok & ~open_write_q[0];
  assign issue_write = column_ok & open_write_q[0];

  // activate from the queue's registered choice
  assign act_ok = act_valid & ~column_ok & (state_q == STATE_RUN) & ~refresh_due_q & ~timing_pending & lockout_zero & ~settling_q
                & (rrd_timer_q <= 6'd1) & (faw_timer_q[faw_pointer_q] <= 6'd1) & (open_count_q != 3'(OPEN_ROWS));
  assign act_issue = act_ok;
  // a pending timing update stops new activates, so that the vault soon has no bank active
  assign act_enable = (state_q == STATE_RUN) & ~refresh_due_q & ~timing_pending;

  // refresh, self-refresh and the restart sequence
  assign sleep_ok = sleep_q & vault_empty & ~head_valid & banks_idle & lockout_zero & ~refresh_due_q & ~act_valid;

  always_comb begin
    issue_exit = 1'b0;
    issue_precharge = 1'b0;
    issue_refresh = 1'b0;
    issue_enter = 1'b0;
    if (!settling_q) begin
      case (state_q)
        STATE_EXIT: issue_exit = 1'b1;
        STATE_PRECHARGE: issue_precharge = lockout_zero;
        STATE_REFRESH: issue_refresh = ~column_ok & ~head_valid & banks_idle & lockout_zero;
        STATE_RUN: issue_enter = ~column_ok & ~act_ok & ~refresh_due_q & sleep_ok;
        STATE_SLEEP: issue_exit = ~sleep_q;
        default: issue_exit = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_EXIT;
      waking_q <= 1'b0;
      restart_q <= 1'b1;
      sleep_q <= 1'b0;
      asleep <= 1'b0;
    end else begin
      sleep_q <= sleep_request;
      if (state_q == STATE_RUN && lockout_zero) begin
        restart_q <= 1'b0;
      end
      case (state_q)
        STATE_EXIT: begin
          if (issue_exit) begin
            state_q <= STATE_PRECHARGE;
          end
        end
        STATE_PRECHARGE: begin
          if (issue_precharge) begin
            state_q <= STATE_REFRESH;
            waking_q <= 1'b0;
          end
        end
        STATE_REFRESH: begin
          if (issue_refresh) begin
            state_q <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (issue_enter) begin
            state_q <= STATE_SLEEP;
          end else if (refresh_due_q) begin
            state_q <= STATE_REFRESH;
          end
        end
        STATE_SLEEP: begin
          if (issue_exit) begin
            state_q <= STATE_PRECHARGE;
            waking_q <= 1'b1;
          end
        end
        default: state_q <= STATE_EXIT;
      endcase
      // asleep rises once the counts have reached the ring node, and is high only in self-refresh and only while
      // the sleep request was high at the last edge: it falls at the edge at which the request is first seen low,
      // one edge before SRX, so that a gate decided on the request and asleep of one edge never stops the clock of
      // a vault that is leaving self-refresh
      asleep <= (state_q == STATE_SLEEP) & snapshot_current & sleep_request & ~issue_exit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_count_q <= '0;
      refresh_due_q <= 1'b0;
    end else begin
      if (issue_refresh) begin
        refresh_count_q <= '0;
      end else if (state_q != STATE_SLEEP && refresh_count_q != 16'hFFFF) begin
        refresh_count_q <= refresh_count_q + 16'd1;
      end
      refresh_due_q <= ~issue_refresh & (refresh_count_q >= t_refi);
    end
  end

  // the DRAM may have been refreshed just before a reset, so nothing but SRX goes out for tRFC after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lockout_q <= 10'(RESET_TRFC);
    end else if (issue_exit) begin
      lockout_q <= (lockout_q > t_xs) ? lockout_q - 10'd1 : t_xs;
    end else if (issue_precharge) begin
      lockout_q <= {4'd0, t_rp};
    end else if (issue_refresh) begin
      lockout_q <= t_rfc;
    end else if (lockout_q != 10'd0) begin
      lockout_q <= lockout_q - 10'd1;
    end
  end

  // bank timers
  assign recovery = open_write_q[0] ? write_recovery_q : {1'b0, read_recovery_q};
  assign head_timer = bank_timer_q[open_bank_q[0]];
  assign column_timer = ((head_timer != 8'd0 ? head_timer - 8'd1 : 8'd0) > recovery) ? head_timer - 8'd1 : recovery;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_open_q <= '0;
      for (int b = 0; b < BANKS; b++) begin
        bank_timer_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (act_ok && act_bank == BANK_WIDTH'(b)) begin
          bank_timer_q[b] <= {1'b0, act_to_act_q};
          bank_open_q[b] <= 1'b1;
        end else if (column_ok && open_bank_q[0] == BANK_WIDTH'(b)) begin
          bank_timer_q[b] <= column_timer;
          bank_open_q[b] <= 1'b0;
        end else if (bank_timer_q[b] != 8'd0) begin
          bank_timer_q[b] <= bank_timer_q[b] - 8'd1;
        end
      end
    end
  end

  // activate spacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rrd_timer_q <= '0;
      faw_pointer_q <= '0;
      for (int k = 0; k < 4; k++) begin
        faw_timer_q[k] <= '0;
      end
    end else begin
      if (act_ok) begin
        rrd_timer_q <= t_rrd;
      end else if (rrd_timer_q != 6'd0) begin
        rrd_timer_q <= rrd_timer_q - 6'd1;
      end
      for (int k = 0; k < 4; k++) begin
        if (act_ok && faw_pointer_q == 2'(k)) begin
          faw_timer_q[k] <= t_faw;
        end else if (faw_timer_q[k] != 6'd0) begin
          faw_timer_q[k] <= faw_timer_q[k] - 6'd1;
        end
      end
      if (act_ok) begin
        faw_pointer_q <= faw_pointer_q + 2'd1;
      end
    end
  end

  // data bus turnaround
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait_q <= '0;
      write_wait_q <= '0;
    end else begin
      if (issue_read) begin
        read_wait_q <= 7'd4;
        write_wait_q <= max7(write_wait_q != 7'd0 ? write_wait_q - 7'd1 : 7'd0, read_to_write_q);
      end else if (issue_write) begin
        read_wait_q <= max7(read_wait_q != 7'd0 ? read_wait_q - 7'd1 : 7'd0, write_to_read_q);
        write_wait_q <= 7'd2;
      end else begin
        if (read_wait_q != 7'd0) begin
          read_wait_q <= read_wait_q - 7'd1;
        end
        if (write_wait_q != 7'd0) begin
          write_wait_q <= write_wait_q - 7'd1;
        end
      end
    end
  end

  // open rows
  assign push = act_ok;
  assign pop = column_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count_q <= '0;
    end else begin
      open_count_q <= open_count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OPEN_ROWS; k++) begin
      logic [2:0] position;
      position = open_count_q - {2'd0, pop};
      if (push && position == 3'(k)) begin
        open_index_q[k] <= act_index;
        open_bank_q[k] <= act_bank;
        open_column_q[k] <= act_column;
        open_write_q[k] <= act_write;
        open_slot_q[k] <= act_slot;
        open_tag_q[k] <= act_tag;
        open_rcd_q[k] <= t_rcd;
      end else if (pop && k < OPEN_ROWS - 1) begin
        open_index_q[k] <= open_index_q[k+1];
        open_bank_q[k] <= open_bank_q[k+1];
        open_column_q[k] <= open_column_q[k+1];
        open_write_q[k] <= open_write_q[k+1];
        open_slot_q[k] <= open_slot_q[k+1];
        open_tag_q[k] <= open_tag_q[k+1];
        open_rcd_q[k] <= decrement(open_rcd_q[k+1]);
      end else begin
        open_rcd_q[k] <= decrement(open_rcd_q[k]);
      end
    end
  end

  // column command side effects
  assign write_done = issue_write;
  assign write_done_index = open_index_q[0];
  assign miss_reserve = issue_read;
  // a read is linked only when the miss FIFO has room for both responses
  assign miss_reserve_link = issue_read & link_valid & (miss_free > MISS_COUNT_WIDTH'(1));
  assign miss_reserve_tag = open_tag_q[0];
  assign miss_reserve_index = open_index_q[0];
  assign response_reserve = issue_write;
  assign restarting = restart_q;
  // the queue takes no request at the edge at which SRE goes out, in self-refresh, or during the wake up to PREA:
  // SRE is decided on the sleep request of the edge before the one that the queue's ready register reads
  assign dozing = issue_enter | (state_q == STATE_SLEEP) | waking_q;

  // read data enable tRL after each RDA, for four cycles
  always_comb begin
    read_start = 1'b0;
    for (int k = 0; k < MISS_ENTRIES; k++) begin
      read_free[k] = read_window_q[k] & (read_delay_q[k] <= 6'd1);
      read_start = read_start | read_free[k];
    end
    read_allocate = '0;
    for (int k = MISS_ENTRIES - 1; k >= 0; k--) begin
      if (!read_window_q[k]) begin
        read_allocate = '0;
        read_allocate[k] = issue_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_window_q <= '0;
      read_beats_q <= '0;
      dfi_rddata_en <= 1'b0;
    end else begin
      read_window_q <= (read_window_q & ~read_free) | read_allocate;
      if (read_start) begin
        read_beats_q <= 2'd3;
      end else if (read_beats_q != 2'd0) begin
        read_beats_q <= read_beats_q - 2'd1;
      end
      dfi_rddata_en <= read_start | (read_beats_q != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < MISS_ENTRIES; k++) begin
      if (read_allocate[k]) begin
        read_delay_q[k] <= t_rl;
      end else if (read_delay_q[k] != 6'd0) begin
        read_delay_q[k] <= read_delay_q[k] - 6'd1;
      end
    end
  end

  // write data tWL after each WRA, from the write buffer slot of that write
  assign write_allocate[0] = issue_write & ~write_window_q[0];
  assign write_allocate[1] = issue_write & write_window_q[0];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      write_free[k] = write_window_q[k] & (write_delay_q[k] <= 6'd1);
    end
  end

  assign write_start = |write_free;
  assign write_start_slot = write_free[1] ? write_slot_q[1] : write_slot_q[0];

  // the write response is queued as the second beat goes out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_due_q <= 1'b0;
    end else begin
      response_due_q <= write_start;
    end
  end

  always_ff @(posedge clk) begin
    response_due_tag_q <= write_free[1] ? write_tag_q[1] : write_tag_q[0];
  end

  assign response_push = response_due_q;
  assign response_tag = response_due_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_window_q <= '0;
    end else begin
      write_window_q <= (write_window_q & ~write_free) | write_allocate;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (write_allocate[k]) begin
        write_delay_q[k] <= t_wl;
        write_slot_q[k] <= open_slot_q[0];
        write_tag_q[k] <= open_tag_q[0];
      end else if (write_delay_q[k] != 6'd0) begin
        write_delay_q[k] <= write_delay_q[k] - 6'd1;
      end
    end
  end

  // the restart runs on the reset values, so a new set waits for its end
  assign timing_quiet = ~restart_q & ((state_q == STATE_RUN) | (state_q == STATE_SLEEP)) & ~head_valid & ~act_valid
                      & ~|read_window_q & (read_beats_q == 2'd0) & ~dfi_rddata_en & ~|write_window_q & ~write_start
                      & ~response_due_q;

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_command <= DFI_NOP;
      dfi_bank <= '0;
      dfi_address <= '0;
    end else begin
      dfi_command <= DFI_NOP;
      dfi_bank <= '0;
      dfi_address <= '0;
      if (issue_read) begin
        dfi_command <= DFI_RDA;
        dfi_bank <= open_bank_q[0];
        dfi_address <= {8'd0, open_column_q[0]};
      end else if (issue_write) begin
        dfi_command <= DFI_WRA;
        dfi_bank <= open_bank_q[0];
        dfi_address <= {8'd0, open_column_q[0]};
      end else if (act_ok) begin
        dfi_command <= DFI_ACT;
        dfi_bank <= act_bank;
        dfi_address <= act_row;
      end else if (issue_exit) begin
        dfi_command <= DFI_SRX;
      end else if (issue_precharge) begin
        dfi_command <= DFI_PREA;
      end else if (issue_refresh) begin
        dfi_command <= DFI_REF;
      end else if (issue_enter) begin
        dfi_command <= DFI_SRE;
      end
    end
  end

endmodule
