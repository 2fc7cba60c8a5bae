`timescale 1ns/1ps

module reset_vault_tb;

  import mvc_pkg::*;

  localparam real CLK_V_PERIOD = 1.25;
  localparam real CLK_R_PERIOD = 10.0;
  localparam real CLK_R_PHASE = 3.37;
  localparam int RESET_CYCLES_V = 64;
  localparam int RESET_CYCLES_R = 8;
  localparam int CHECK_CYCLES_V = 4000;

  logic clk_v = 1'b0;
  logic clk_r = 1'b0;
  logic rst_v_n = 1'b0;
  logic rst_r_n = 1'b0;

  // inputs held idle, with every data bus unknown
  logic req_valid = 1'b0;
  logic [HEADER_WIDTH-1:0] req_header = 'x;
  logic pool_req_ready = 1'b0;
  logic pool_data_valid = 1'b0;
  logic [BLOCK_WIDTH-1:0] pool_data = 'x;
  logic dfi_rddata_valid = 1'b0;
  logic [BEAT_WIDTH-1:0] dfi_rddata = 'x;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 'x;
  logic ctl_sleep_request = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'b0000;

  wire req_ready;
  wire pool_req_valid;
  wire [POOL_INDEX_WIDTH-1:0] pool_req_index;
  wire rsp_valid;
  wire [RESPONSE_FLIT_WIDTH-1:0] rsp_flit;
  wire [3:0] dfi_command;
  wire [BANK_WIDTH-1:0] dfi_bank;
  wire [DFI_ADDRESS_WIDTH-1:0] dfi_address;
  wire dfi_wrdata_en;
  wire [BEAT_WIDTH-1:0] dfi_wrdata;
  wire dfi_rddata_en;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire ctl_asleep;
  wire ctl_empty;
  wire ctl_clock_request;
  wire [3:0] scan_out;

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

  always #(CLK_V_PERIOD / 2) clk_v = ~clk_v;

  initial begin
    #CLK_R_PHASE;
    forever #(CLK_R_PERIOD / 2) clk_r = ~clk_r;
  end

  // resets at their minimum length, released away from the clock edges
  initial begin
    repeat (RESET_CYCLES_V) @(posedge clk_v);
    @(negedge clk_v);
    rst_v_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES_R) @(posedge clk_r);
    @(negedge clk_r);
    rst_r_n = 1'b1;
  end

  // unknown outputs
  int errors = 0;
  int checked = 0;
  bit checking = 1'b0;

  task automatic check(input string name, input logic [255:0] value, input bit qualified);
    if (qualified && ^value === 1'bx) begin
      errors++;
      if (errors <= 20)
        $display("GATESIM X %s = %0h at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk_v) if (checking) begin
    checked++;
    check("req_ready", req_ready, 1'b1);
    check("pool_req_valid", pool_req_valid, 1'b1);
    check("rsp_valid", rsp_valid, 1'b1);
    check("dfi_command", dfi_command, 1'b1);
    check("dfi_wrdata_en", dfi_wrdata_en, 1'b1);
    check("dfi_rddata_en", dfi_rddata_en, 1'b1);
    check("ctl_asleep", ctl_asleep, 1'b1);
    check("ctl_empty", ctl_empty, 1'b1);
    check("pool_req_index", pool_req_index, pool_req_valid === 1'b1);
    check("rsp_flit", rsp_flit, rsp_valid === 1'b1);
    check("dfi_bank", dfi_bank, dfi_command !== 4'd0);
    check("dfi_address", dfi_address, dfi_command !== 4'd0);
    check("dfi_wrdata", dfi_wrdata, dfi_wrdata_en === 1'b1);
  end

  // restart commands, as evidence that the vault left reset
  string commands = "";
  int command_count = 0;

  always @(negedge clk_v) if (rst_v_n === 1'b1 && dfi_command !== 4'd0 && command_count < 6) begin
    commands = {commands, $sformatf(" %0d@%0.2f", dfi_command, $realtime)};
    command_count++;
  end

  always @(negedge clk_r) if (checking) begin
    check("ring_out_valid", ring_out_valid, 1'b1);
    check("ctl_clock_request", ctl_clock_request, 1'b1);
    check("ring_out_data", ring_out_data, ring_out_valid === 1'b1);
  end

  // the vault's resets are synchronous, so every control output must be known from the release on
  initial begin
    wait (rst_v_n === 1'b1 && rst_r_n === 1'b1);
    checking = 1'b1;
    $display("GATESIM resets released at %0.3f ns, rsp_flit (no reset) %h", $realtime, rsp_flit);
    repeat (CHECK_CYCLES_V) @(posedge clk_v);
    $display("GATESIM dfi_command after reset (command@ns):%s", commands);
    if (errors == 0 && checked > 0)
      $display("GATESIM PASS reset vault: no unknown control output in %0d CLK_V cycles after reset", checked);
    else
      $display("GATESIM FAIL reset vault: %0d unknown samples in %0d CLK_V cycles after reset", errors, checked);
    $finish;
  end

endmodule
