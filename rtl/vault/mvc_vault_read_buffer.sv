module mvc_vault_read_buffer
  import mvc_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     lookup_read,
  input  logic                     lookup_write,
  input  logic [ADDRESS_WIDTH-1:0] lookup_address,
  output logic                     lookup_hit,
  output logic [ENTRIES-1:0]       hit_entry,

  input  logic [ENTRIES-1:0]       lock,

  input  logic                     install_select,
  input  logic [ADDRESS_WIDTH-1:0] install_address,
  input  logic                     install_write,
  input  logic                     install_half,
  input  logic [BLOCK_WIDTH/2-1:0] install_data,
  input  logic                     install_commit,
  input  logic                     install_ok,
  input  logic                     install_corrected,

  input  logic [ENTRIES-1:0]       read_select,
  output logic [BLOCK_WIDTH-1:0]   read_data,
  output logic                     read_corrected
);

  localparam int POINTER_WIDTH = (ENTRIES <= 2) ? 1 : (ENTRIES <= 4) ? 2 : 3;

  logic [ENTRIES-1:0]       valid_q;
  logic [ENTRIES-1:0]       corrected_q;
  logic [ADDRESS_WIDTH-1:0] address_q [ENTRIES];
  logic [BLOCK_WIDTH-1:0]   data_q [ENTRIES];
  logic [POINTER_WIDTH-1:0] pointer_q;
  logic [ENTRIES-1:0]       target_q;
  logic                     damaged_q;

  logic [ENTRIES-1:0]       pair_match;
  logic [ENTRIES-1:0]       block_match;
  logic [ENTRIES-1:0]       held;
  logic [ENTRIES-1:0]       target;
  logic                     allocate;
  logic [POINTER_WIDTH-1:0] target_index;
  logic                     suppressed;

  // lookup
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pair_match[i] = address_q[i][ADDRESS_WIDTH-1:1] == lookup_address[ADDRESS_WIDTH-1:1];
      block_match[i] = valid_q[i] & pair_match[i] & (address_q[i][0] == lookup_address[0]);
    end
  end

  assign lookup_hit = lookup_read & |block_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_entry <= '0;
    end else begin
      hit_entry <= lookup_read ? block_match : '0;
    end
  end

  // a block already held is refilled in place, and otherwise the target is round-robin, skipping entries
  // that a hit response is still reading
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      held[i] = valid_q[i] & (address_q[i] == install_address);
    end
  end

  always_comb begin
    logic                     found;
    logic [POINTER_WIDTH-1:0] index;
    target = '0;
    target_index = pointer_q;
    found = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      index = (int'(pointer_q) + k >= ENTRIES) ? POINTER_WIDTH'(int'(pointer_q) + k - ENTRIES) : POINTER_WIDTH'(int'(pointer_q) + k);
      if (!found && !lock[index]) begin
        target[index] = 1'b1;
        target_index = index;
        found = 1'b1;
      end
    end
    allocate = ~|held;
    if (!allocate) begin
      target = held & ~lock;
    end
  end

  // a hit looked up in the selection cycle locks the target too late, so the fill is abandoned
  assign suppressed = |(target_q & lock);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
      target_q <= '0;
      damaged_q <= 1'b0;
    end else if (install_select) begin
      if (allocate) begin
        pointer_q <= (int'(target_index) == ENTRIES - 1) ? '0 : target_index + 1'b1;
      end
      target_q <= target;
      damaged_q <= 1'b0;
    end else if (install_write && suppressed) begin
      damaged_q <= 1'b1;
    end
  end

  // selection and write invalidation take precedence over a commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      corrected_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (install_select && target[i]) begin
          valid_q[i] <= 1'b0;
        end else if (lookup_write && pair_match[i]) begin
          valid_q[i] <= 1'b0;
        end else if (install_commit && target_q[i]) begin
          valid_q[i] <= install_ok & ~damaged_q & ~suppressed;
          // a hit that still reads a locked entry keeps its block's flag, as it keeps the block's data
          if (!lock[i]) begin
            corrected_q[i] <= install_corrected;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (install_select && target[i]) begin
        address_q[i] <= install_address;
      end
      if (install_write && target_q[i] && !lock[i]) begin
        if (install_half) begin
          data_q[i][BLOCK_WIDTH-1:BLOCK_WIDTH/2] <= install_data;
        end else begin
          data_q[i][BLOCK_WIDTH/2-1:0] <= install_data;
        end
      end
    end
  end

  assign read_corrected = |(corrected_q & read_select);

  always_comb begin
    read_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_data = read_data | (data_q[i] & {BLOCK_WIDTH{read_select[i]}});
    end
  end

endmodule
