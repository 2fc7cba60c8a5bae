module mvc_vault_formatter
  import mvc_pkg::*;
#(
  parameter int ENTRIES = 4,
  parameter int MISS_ENTRIES = 2,
  parameter int RESPONSE_ENTRIES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           hit_valid,
  input  logic [TAG_WIDTH-1:0]           hit_tag,
  input  logic [ENTRIES-1:0]             hit_entry,
  output logic [ENTRIES-1:0]             read_select,
  input  logic [BLOCK_WIDTH-1:0]         read_data,
  input  logic                           read_corrected,
  output logic [ENTRIES-1:0]             lock,
  input  logic                           stage_read,

  input  logic                           miss_reserve,
  input  logic [TAG_WIDTH-1:0]           miss_reserve_tag,
  input  logic [3:0]                     miss_reserve_index,
  input  logic [ADDRESS_WIDTH-1:0]       miss_reserve_address,
  input  logic                           miss_reserve_link,
  input  logic [TAG_WIDTH-1:0]           miss_link_tag,
  input  logic [3:0]                     miss_link_index,
  input  logic                           miss_link_half,
  output logic [$clog2(MISS_ENTRIES+1)-1:0] miss_free,
  input  logic                           miss_write,
  input  logic                           miss_half,
  input  logic                           miss_partner,
  input  logic [BLOCK_WIDTH/2-1:0]       miss_data,
  input  logic                           miss_corrected,
  input  logic                           miss_uncorrectable,
  input  logic                           fill_advance,
  output logic                           fill_expected,
  output logic [3:0]                     fill_entry,
  output logic [ADDRESS_WIDTH-1:0]       fill_address,
  output logic                           fill_link,
  output logic [3:0]                     fill_link_entry,

  input  logic                           response_reserve,
  input  logic                           response_push,
  input  logic [TAG_WIDTH-1:0]           response_tag,
  output logic                           response_room,
  output logic                           response_waiting,

  output logic                           rsp_valid,
  output logic [RESPONSE_FLIT_WIDTH-1:0] rsp_flit,

  output logic                           idle
);

  localparam int MISS_POINTER_WIDTH = (MISS_ENTRIES <= 2) ? 1 : $clog2(MISS_ENTRIES);
  localparam int MISS_COUNT_WIDTH = $clog2(MISS_ENTRIES + 1);
  localparam int RESPONSE_POINTER_WIDTH = (RESPONSE_ENTRIES <= 2) ? 1 : (RESPONSE_ENTRIES <= 4) ? 2 : 3;

  // miss entries, reserved at RDA and filled in the same order
  logic [MISS_ENTRIES-1:0]       reserved_q;
  logic [MISS_ENTRIES-1:0]       complete_q;
  logic [TAG_WIDTH-1:0]          miss_tag_q [MISS_ENTRIES];
  logic [3:0]                    miss_index_q [MISS_ENTRIES];
  logic [ADDRESS_WIDTH-1:0]      miss_address_q [MISS_ENTRIES];
  logic [BLOCK_WIDTH-1:0]        miss_data_q [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0]       miss_corrected_q;
  logic [MISS_ENTRIES-1:0]       miss_uncorrectable_q;
  logic [MISS_ENTRIES-1:0]       miss_link_q;
  logic [MISS_ENTRIES-1:0]       miss_same_q;
  logic [MISS_POINTER_WIDTH-1:0] write_pointer_q;
  logic [MISS_POINTER_WIDTH-1:0] reserve_pointer_q;
  logic [MISS_POINTER_WIDTH-1:0] fill_pointer_q;
  logic [MISS_POINTER_WIDTH-1:0] send_pointer_q;
  logic [MISS_COUNT_WIDTH-1:0]   miss_free_q;

  // write responses
  logic [TAG_WIDTH-1:0]              response_tag_q [RESPONSE_ENTRIES];
  logic [RESPONSE_POINTER_WIDTH-1:0] response_write_q;
  logic [RESPONSE_POINTER_WIDTH-1:0] response_read_q;
  logic [RESPONSE_POINTER_WIDTH:0]   response_count_q;
  logic [RESPONSE_POINTER_WIDTH:0]   response_reserved_q;

  // port
  logic                         pending_q;
  logic [ENTRIES-1:0]           pending_entry_q;
  logic [TAG_WIDTH-1:0]         pending_tag_q;
  logic [1:0]                   remaining_q;
  logic                         source_hit_q;
  logic [ENTRIES-1:0]           active_entry_q;
  logic                         turn_q;

  logic                         hit_pending;
  logic [ENTRIES-1:0]           hit_select;
  logic [TAG_WIDTH-1:0]         hit_tag_now;
  logic                         free;
  logic                         response_nonempty;
  logic                         start_hit;
  logic                         start_miss;
  logic                         start_response;
  logic                         release_miss;
  logic [MISS_POINTER_WIDTH-1:0] reserve_next;
  logic [MISS_POINTER_WIDTH-1:0] fill_next;
  logic [MISS_POINTER_WIDTH-1:0] link_pointer;
  logic                         write_requested;
  logic                         write_linked;
  logic [MISS_ENTRIES-1:0]      write_entry;
  logic [BLOCK_WIDTH-1:0]       send_data;
  logic                         send_corrected;
  logic                         send_uncorrectable;
  logic [BLOCK_WIDTH-1:0]       data;
  logic [63:0]                  tail;
  logic                         corrected;
  logic                         uncorrectable;

  function automatic logic [63:0] header(input logic [1:0] kind, input logic [1:0] length,
                                         input logic [TAG_WIDTH-1:0] tag, input logic error);
    return {50'd0, error, tag, length, kind};
  endfunction

  function automatic logic [MISS_POINTER_WIDTH-1:0] next_miss(input logic [MISS_POINTER_WIDTH-1:0] pointer);
    return (int'(pointer) == MISS_ENTRIES - 1) ? '0 : pointer + 1'b1;
  endfunction

  // a hit goes first, and no miss starts while a read is being looked up
  assign hit_pending = hit_valid | pending_q;
  assign hit_select = pending_q ? pending_entry_q : hit_entry;
  assign hit_tag_now = pending_q ? pending_tag_q : hit_tag;
  assign free = remaining_q == 2'd0;
  assign response_nonempty = response_count_q != '0;
  assign start_hit = free & hit_pending;
  assign start_miss = free & ~hit_pending & ~stage_read & complete_q[send_pointer_q] & (~response_nonempty | ~turn_q);
  assign start_response = free & ~hit_pending & ~start_miss & response_nonempty;
  assign release_miss = (remaining_q == 2'd1) & ~source_hit_q;

  assign read_select = start_hit ? hit_select : active_entry_q;
  assign lock = (hit_valid ? hit_entry : '0) | (pending_q ? pending_entry_q : '0) | ((~free & source_hit_q) ? active_entry_q : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      remaining_q <= '0;
      source_hit_q <= 1'b0;
      active_entry_q <= '0;
      turn_q <= 1'b0;
    end else begin
      if (start_hit) begin
        pending_q <= 1'b0;
      end else if (hit_valid) begin
        pending_q <= 1'b1;
      end
      if (start_hit || start_miss) begin
        remaining_q <= 2'd2;
        source_hit_q <= start_hit;
        active_entry_q <= start_hit ? hit_select : '0;
      end else if (!free) begin
        remaining_q <= remaining_q - 2'd1;
      end
      if (start_miss) begin
        turn_q <= 1'b1;
      end else if (start_response) begin
        turn_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid && !start_hit) begin
      pending_entry_q <= hit_entry;
      pending_tag_q <= hit_tag;
    end
  end

  // miss entries, the second of a linked pair reserved with the first and filled from the same burst
  assign reserve_next = next_miss(reserve_pointer_q);
  assign fill_next = next_miss(fill_pointer_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
      complete_q <= '0;
      reserve_pointer_q <= '0;
      fill_pointer_q <= '0;
      send_pointer_q <= '0;
      miss_free_q <= MISS_COUNT_WIDTH'(MISS_ENTRIES);
    end else begin
      if (miss_reserve) begin
        reserved_q[reserve_pointer_q] <= 1'b1;
        reserve_pointer_q <= reserve_next;
      end
      if (miss_reserve && miss_reserve_link) begin
        reserved_q[reserve_next] <= 1'b1;
        reserve_pointer_q <= next_miss(reserve_next);
      end
      if (miss_half) begin
        complete_q <= complete_q | write_entry;
      end
      if (fill_advance) begin
        fill_pointer_q <= miss_link_q[fill_pointer_q] ? next_miss(fill_next) : fill_next;
      end
      if (release_miss) begin
        reserved_q[send_pointer_q] <= 1'b0;
        complete_q[send_pointer_q] <= 1'b0;
        send_pointer_q <= next_miss(send_pointer_q);
      end
      miss_free_q <= miss_free_q - MISS_COUNT_WIDTH'(miss_reserve) - MISS_COUNT_WIDTH'(miss_reserve & miss_reserve_link)
                                 + MISS_COUNT_WIDTH'(release_miss);
    end
  end

  always_ff @(posedge clk) begin
    if (miss_reserve) begin
      miss_tag_q[reserve_pointer_q] <= miss_reserve_tag;
      miss_index_q[reserve_pointer_q] <= miss_reserve_index;
      miss_address_q[reserve_pointer_q] <= miss_reserve_address;
      miss_link_q[reserve_pointer_q] <= miss_reserve_link;
      miss_same_q[reserve_pointer_q] <= miss_link_half == miss_reserve_address[0];
    end
    if (miss_reserve && miss_reserve_link) begin
      miss_tag_q[reserve_next] <= miss_link_tag;
      miss_index_q[reserve_next] <= miss_link_index;
    end
  end

  // read data reaches the entries a cycle after the fill pointer has moved on, so it follows a copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else begin
      write_pointer_q <= fill_pointer_q;
    end
  end

  assign link_pointer = next_miss(write_pointer_q);
  assign write_requested = miss_write & ~miss_partner;
  assign write_linked = miss_write & miss_link_q[write_pointer_q] & (miss_partner ^ miss_same_q[write_pointer_q]);

  always_comb begin
    write_entry = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      write_entry[e] = (write_requested & (int'(write_pointer_q) == e)) | (write_linked & (int'(link_pointer) == e));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (write_entry[e]) begin
        if (miss_half) begin
          miss_data_q[e][BLOCK_WIDTH-1:BLOCK_WIDTH/2] <= miss_data;
          miss_corrected_q[e] <= miss_corrected_q[e] | miss_corrected;
          miss_uncorrectable_q[e] <= miss_uncorrectable_q[e] | miss_uncorrectable;
        end else begin
          miss_data_q[e][BLOCK_WIDTH/2-1:0] <= miss_data;
          miss_corrected_q[e] <= miss_corrected;
          miss_uncorrectable_q[e] <= miss_uncorrectable;
        end
      end
    end
  end

  assign miss_free = miss_free_q;
  assign fill_expected = reserved_q[fill_pointer_q] & ~complete_q[fill_pointer_q];
  assign fill_entry = miss_index_q[fill_pointer_q];
  assign fill_address = miss_address_q[fill_pointer_q];
  assign fill_link = miss_link_q[write_pointer_q];
  assign fill_link_entry = miss_index_q[link_pointer];

  // write responses, reserved at WRA and queued after the second data beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_write_q <= '0;
      response_read_q <= '0;
      response_count_q <= '0;
      response_reserved_q <= '0;
    end else begin
      if (response_push) begin
        response_write_q <= response_write_q + 1'b1;
      end
      if (start_response) begin
        response_read_q <= response_read_q + 1'b1;
      end
      response_count_q <= response_count_q + {{RESPONSE_POINTER_WIDTH{1'b0}}, response_push}
                                           - {{RESPONSE_POINTER_WIDTH{1'b0}}, start_response};
      response_reserved_q <= response_reserved_q + {{RESPONSE_POINTER_WIDTH{1'b0}}, response_reserve}
                                                 - {{RESPONSE_POINTER_WIDTH{1'b0}}, start_response};
    end
  end

  always_ff @(posedge clk) begin
    if (response_push) begin
      response_tag_q[response_write_q] <= response_tag;
    end
  end

  assign response_room = response_reserved_q != (RESPONSE_POINTER_WIDTH + 1)'(RESPONSE_ENTRIES);

  // the request port pauses while a finished response waits, and one that starts now no longer waits
  assign response_waiting = (complete_q[send_pointer_q] & (free | source_hit_q) & ~start_miss)
                          | (response_nonempty & ~start_response)
                          | (response_count_q > (RESPONSE_POINTER_WIDTH + 1)'(1));

  // FLITs
  assign send_data = miss_data_q[send_pointer_q];
  assign send_corrected = miss_corrected_q[send_pointer_q];
  assign send_uncorrectable = miss_uncorrectable_q[send_pointer_q];
  assign data = (start_hit || (!start_miss && source_hit_q)) ? read_data : send_data;
  assign corrected = source_hit_q ? read_corrected : send_corrected;
  assign uncorrectable = ~source_hit_q & send_uncorrectable;
  assign tail = {62'd0, uncorrectable, corrected};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= start_hit | start_miss | start_response | ~free;
    end
  end

  always_ff @(posedge clk) begin
    if (start_hit) begin
      rsp_flit <= {data[63:0], header(RESPONSE_READ, 2'd3, hit_tag_now, 1'b0)};
    end else if (start_miss) begin
      rsp_flit <= {data[63:0], header(RESPONSE_READ, 2'd3, miss_tag_q[send_pointer_q], send_uncorrectable)};
    end else if (start_response) begin
      rsp_flit <= {64'd0, header(RESPONSE_WRITE, 2'd1, response_tag_q[response_read_q], 1'b0)};
    end else if (remaining_q == 2'd2) begin
      rsp_flit <= data[191:64];
    end else if (remaining_q == 2'd1) begin
      rsp_flit <= {tail, data[255:192]};
    end
  end

  assign idle = free & ~hit_pending & ~|reserved_q & (response_reserved_q == '0);

endmodule
