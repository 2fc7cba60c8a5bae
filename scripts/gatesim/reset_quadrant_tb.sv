`timescale 1ns/1ps

`define DFI_PORTS(n) \
    .dfi``n``_command       (dfi_command[n]), \
    .dfi``n``_bank          (dfi_bank[n]), \
    .dfi``n``_address       (dfi_address[n]), \
    .dfi``n``_wrdata_en     (dfi_wrdata_en[n]), \
    .dfi``n``_wrdata        (dfi_wrdata[n]), \
    .dfi``n``_rddata_en     (dfi_rddata_en[n]), \
    .dfi``n``_rddata_valid  (dfi_rddata_valid[n]), \
    .dfi``n``_rddata        (dfi_rddata[n]),

module reset_quadrant_tb;

  localparam real CLK_V_PERIOD = 1.25;
  localparam real CLK_Q_PERIOD = 1.0;
  localparam real CLK_Q_PHASE = 0.21;
  localparam real CLK_R_PERIOD = 10.0;
  localparam real CLK_R_PHASE = 3.37;
  localparam real RESET_NS = 80.0;
  localparam real RELEASE_PHASE = 0.43;
  localparam int CHECK_CYCLES_V = 800;

  logic clk_v = 1'b0;
  logic clk_q = 1'b0;
  logic clk_r = 1'b0;
  logic rst_v_n = 1'b0;
  logic rst_q_n = 1'b0;
  logic rst_r_n = 1'b0;

  // inputs held idle, with every data bus unknown
  logic link_req_valid = 1'b0;
  logic [255:0] link_req_flit = 'x;
  logic [1:0] link_rsp_credit = 2'b00;
  logic dfi_rddata_valid [8];
  logic [143:0] dfi_rddata [8];
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 'x;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;

  initial for (int n = 0; n < 8; n++) begin
    dfi_rddata_valid[n] = 1'b0;
    dfi_rddata[n] = 'x;
  end

  wire link_req_ready;
  wire [1:0] link_rsp_valid;
  wire [127:0] link_rsp_flit0;
  wire [127:0] link_rsp_flit1;
  wire [3:0] dfi_command [8];
  wire [3:0] dfi_bank [8];
  wire [12:0] dfi_address [8];
  wire dfi_wrdata_en [8];
  wire [143:0] dfi_wrdata [8];
  wire dfi_rddata_en [8];
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [7:0] scan_out;

  mvc_quadrant dut (
    .clk_v           (clk_v),
    .clk_q           (clk_q),
    .clk_r           (clk_r),
    .rst_v_n         (rst_v_n),
    .rst_q_n         (rst_q_n),
    .rst_r_n         (rst_r_n),
    .link_req_valid  (link_req_valid),
    .link_req_flit   (link_req_flit),
    .link_req_ready  (link_req_ready),
    .link_rsp_valid  (link_rsp_valid),
    .link_rsp_flit0  (link_rsp_flit0),
    .link_rsp_flit1  (link_rsp_flit1),
    .link_rsp_credit (link_rsp_credit),
    `DFI_PORTS(0)
    `DFI_PORTS(1)
    `DFI_PORTS(2)
    `DFI_PORTS(3)
    `DFI_PORTS(4)
    `DFI_PORTS(5)
    `DFI_PORTS(6)
    `DFI_PORTS(7)
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(CLK_V_PERIOD / 2) clk_v = ~clk_v;

  initial begin
    #CLK_Q_PHASE;
    forever #(CLK_Q_PERIOD / 2) clk_q = ~clk_q;
  end

  initial begin
    #CLK_R_PHASE;
    forever #(CLK_R_PERIOD / 2) clk_r = ~clk_r;
  end

  // asynchronous resets, released together and off every clock edge
  initial begin
    #(RESET_NS + RELEASE_PHASE);
    rst_v_n = 1'b1;
    rst_q_n = 1'b1;
    rst_r_n = 1'b1;
  end

  // unknown outputs
  int errors = 0;
  int checked = 0;
  bit checking = 1'b0;
  real ready_time = -1.0;

  task automatic check(input string name, input logic [255:0] value, input bit qualified);
    if (qualified && ^value === 1'bx) begin
      errors++;
      if (errors <= 20)
        $display("GATESIM X %s = %0h at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk_v) if (checking) begin
    checked++;
    for (int n = 0; n < 8; n++) begin
      check($sformatf("dfi%0d_command", n), dfi_command[n], 1'b1);
      check($sformatf("dfi%0d_wrdata_en", n), dfi_wrdata_en[n], 1'b1);
      check($sformatf("dfi%0d_rddata_en", n), dfi_rddata_en[n], 1'b1);
      check($sformatf("dfi%0d_bank", n), dfi_bank[n], dfi_command[n] !== 4'd0);
      check($sformatf("dfi%0d_address", n), dfi_address[n], dfi_command[n] !== 4'd0);
      check($sformatf("dfi%0d_wrdata", n), dfi_wrdata[n], dfi_wrdata_en[n] === 1'b1);
    end
  end

  // restart commands of vault 0, as evidence that the vaults left reset
  string commands = "";
  int command_count = 0;

  always @(negedge clk_v) if (checking && dfi_command[0] !== 4'd0 && command_count < 6) begin
    commands = {commands, $sformatf(" %0d@%0.2f", dfi_command[0], $realtime)};
    command_count++;
  end

  always @(negedge clk_q) if (checking) begin
    check("link_req_ready", link_req_ready, 1'b1);
    check("link_rsp_valid", link_rsp_valid, 1'b1);
    check("link_rsp_flit0", link_rsp_flit0, link_rsp_valid[0] === 1'b1);
    check("link_rsp_flit1", link_rsp_flit1, link_rsp_valid[1] === 1'b1);
    if (link_req_ready === 1'b1 && ready_time < 0.0)
      ready_time = $realtime;
  end

  always @(negedge clk_r) if (checking) begin
    check("ring_out_valid", ring_out_valid, 1'b1);
    check("ring_out_data", ring_out_data, ring_out_valid === 1'b1);
  end

  // the synchronizers still hold every domain in reset at the release, so the check starts there
  initial begin
    wait (rst_v_n === 1'b1);
    checking = 1'b1;
    $display("GATESIM resets released at %0.3f ns, link_rsp_flit0 (no reset) %h", $realtime, link_rsp_flit0);
    repeat (CHECK_CYCLES_V) @(posedge clk_v);
    $display("GATESIM dfi0_command after reset (command@ns):%s", commands);
    if (ready_time >= 0.0)
      $display("GATESIM link_req_ready first high at %0.3f ns", ready_time);
    else
      $display("GATESIM link_req_ready still low at %0.3f ns", $realtime);
    if (errors == 0 && checked > 0)
      $display("GATESIM PASS reset quadrant: no unknown control output in %0d CLK_V cycles after reset", checked);
    else
      $display("GATESIM FAIL reset quadrant: %0d unknown samples in %0d CLK_V cycles after reset", errors, checked);
    $finish;
  end

endmodule
