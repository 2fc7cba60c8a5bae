module mvc_vault_read_path
  import mvc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     dfi_rddata_valid,
  input  logic [BEAT_WIDTH-1:0]    dfi_rddata,

  input  logic                     fill_expected,
  input  logic [3:0]               fill_entry,
  output logic                     fill_advance,
  input  logic [ADDRESS_WIDTH-1:0] fill_address,
  output logic [3:0]               drop_query_index,
  input  logic [1:0]               drop_query,

  output logic                     install_select,
  output logic [ADDRESS_WIDTH-1:0] install_address,
  output logic                     install_write,
  output logic                     install_half,
  output logic [BLOCK_WIDTH/2-1:0] install_data,
  output logic                     install_commit,
  output logic                     install_ok,
  output logic                     install_corrected,

  output logic                     miss_write,
  output logic                     miss_partner,
  output logic                     miss_corrected,
  output logic                     miss_uncorrectable,

  output logic                     fill_done,
  output logic [3:0]               fill_done_index,

  input  logic                     count_clear,
  output logic                     count_change,
  output logic [15:0]              corrected_count,
  output logic [15:0]              uncorrectable_count
);

  // capture
  logic                     capture_valid_q;
  logic [BEAT_WIDTH-1:0]    capture_q;
  logic [1:0]               beat_q;
  logic                     beat_accept;

  // syndrome stage
  logic                     syndrome_valid_q;
  logic [1:0]               syndrome_beat_q;
  logic [63:0]              word_q [2];
  logic [6:0]               syndrome_q [2];
  logic                     parity_q [2];

  // fill context
  logic [3:0]               context_entry_q;
  logic [ADDRESS_WIDTH-1:0] context_address_q;
  logic                     block_corrected_q;
  logic                     block_uncorrectable_q;

  logic [7:0]               check [2];
  logic [63:0]              corrected_word [2];
  logic                     word_corrected [2];
  logic                     word_uncorrectable [2];
  logic                     beat_corrected;
  logic                     beat_uncorrectable;
  logic                     block_uncorrectable;
  logic                     requested_half;
  logic [1:0]               corrected_words;
  logic [1:0]               uncorrectable_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= dfi_rddata_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_q <= dfi_rddata;
  end

  // beats arrive in fours, and a burst that no read is waiting for is ignored
  assign beat_accept = capture_valid_q & ((beat_q != 2'd0) | fill_expected);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= '0;
    end else if (beat_accept) begin
      beat_q <= beat_q + 2'd1;
    end
  end

  assign fill_advance = beat_accept & (beat_q == 2'd3);

  // syndrome
  for (genvar w = 0; w < 2; w++) begin : g_syndrome
    mvc_secded_check u_check (
      .data  (capture_q[72*w +: 64]),
      .check (check[w])
    );

    always_ff @(posedge clk) begin
      word_q[w] <= capture_q[72*w +: 64];
      syndrome_q[w] <= check[w][6:0] ^ capture_q[72*w+64 +: 7];
      parity_q[w] <= ^capture_q[72*w +: 72];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid_q <= 1'b0;
    end else begin
      syndrome_valid_q <= beat_accept;
    end
  end

  always_ff @(posedge clk) begin
    syndrome_beat_q <= beat_q;
  end

  // install target for each block is chosen one cycle before its first data write
  assign install_select = beat_accept & (beat_q[0] == 1'b0);
  assign install_address = (beat_q == 2'd0) ? fill_address : {context_address_q[ADDRESS_WIDTH-1:1], ~context_address_q[0]};

  always_ff @(posedge clk) begin
    if (beat_accept && beat_q == 2'd0) begin
      context_entry_q <= fill_entry;
      context_address_q <= fill_address;
    end
  end

  // correction
  for (genvar w = 0; w < 2; w++) begin : g_correct
    mvc_secded_correct u_correct (
      .data           (word_q[w]),
      .syndrome       (syndrome_q[w]),
      .parity         (parity_q[w]),
      .corrected_data (corrected_word[w]),
      .corrected      (word_corrected[w]),
      .uncorrectable  (word_uncorrectable[w])
    );
  end

  assign beat_corrected = word_corrected[0] | word_corrected[1];
  assign beat_uncorrectable = word_uncorrectable[0] | word_uncorrectable[1];
  assign block_uncorrectable = beat_uncorrectable | (syndrome_beat_q[0] & block_uncorrectable_q);

  always_ff @(posedge clk) begin
    if (syndrome_valid_q) begin
      block_corrected_q <= beat_corrected | (syndrome_beat_q[0] & block_corrected_q);
      block_uncorrectable_q <= block_uncorrectable;
    end
  end

  assign install_write = syndrome_valid_q;
  assign install_half = syndrome_beat_q[0];
  assign install_data = {corrected_word[1], corrected_word[0]};
  assign install_commit = syndrome_valid_q & syndrome_beat_q[0];
  assign install_corrected = beat_corrected | block_corrected_q;

  // the requested block is beats 0 and 1, its partner beats 2 and 3
  assign requested_half = context_address_q[0];
  assign drop_query_index = context_entry_q;
  assign install_ok = ~block_uncorrectable & ~drop_query[requested_half ^ syndrome_beat_q[1]];

  // the formatter takes the partner block too, for a linked read
  assign miss_write = syndrome_valid_q;
  assign miss_partner = syndrome_beat_q[1];
  assign miss_corrected = beat_corrected;
  assign miss_uncorrectable = beat_uncorrectable;

  assign fill_done = syndrome_valid_q & (syndrome_beat_q == 2'd3);
  assign fill_done_index = context_entry_q;

  // word counts, saturating, added a cycle after correction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_words <= '0;
      uncorrectable_words <= '0;
    end else begin
      corrected_words <= syndrome_valid_q ? {1'b0, word_corrected[0]} + {1'b0, word_corrected[1]} : 2'd0;
      uncorrectable_words <= syndrome_valid_q ? {1'b0, word_uncorrectable[0]} + {1'b0, word_uncorrectable[1]} : 2'd0;
    end
  end

  assign count_change = (corrected_words != 2'd0) | (uncorrectable_words != 2'd0) | count_clear;

  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      if ({1'b0, corrected_count} + {15'd0, corrected_words} > 17'hFFFF) begin
        corrected_count <= 16'hFFFF;
      end else begin
        corrected_count <= corrected_count + {14'd0, corrected_words};
      end
      if ({1'b0, uncorrectable_count} + {15'd0, uncorrectable_words} > 17'hFFFF) begin
        uncorrectable_count <= 16'hFFFF;
      end else begin
        uncorrectable_count <= uncorrectable_count + {14'd0, uncorrectable_words};
      end
    end
  end

endmodule
