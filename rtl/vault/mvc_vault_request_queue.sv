module mvc_vault_request_queue
  import mvc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         req_valid,
  input  logic [HEADER_WIDTH-1:6]      req_header,
  output logic                         req_ready,
  input  logic                         sleep_request,
  input  logic                         hold,

  output logic                         stage_read,
  output logic                         stage_write,
  output logic [ADDRESS_WIDTH-1:0]     stage_address,
  input  logic                         stage_hit,
  output logic                         hit_valid,
  output logic [TAG_WIDTH-1:0]         hit_tag,

  input  logic [BANKS-1:0]             bank_ready,
  input  logic                         act_enable,
  output logic                         act_valid,
  output logic [3:0]                   act_index,
  output logic [ROW_WIDTH-1:0]         act_row,
  output logic [BANK_WIDTH-1:0]        act_bank,
  output logic [COLUMN_WIDTH-1:0]      act_column,
  output logic                         act_write,
  output logic                         act_slot,
  output logic [TAG_WIDTH-1:0]         act_tag,
  input  logic                         act_issue,

  input  logic                         column_head_valid,
  input  logic [3:0]                   column_head_index,
  output logic                         link_valid,
  output logic [3:0]                   link_index,
  output logic [TAG_WIDTH-1:0]         link_tag,
  output logic                         link_half,
  input  logic                         link_take,

  input  logic                         write_done,
  input  logic [3:0]                   write_done_index,
  input  logic                         fill_done,
  input  logic [3:0]                   fill_done_index,
  input  logic                         fill_link,
  input  logic [3:0]                   fill_link_index,
  input  logic [3:0]                   address_query_index,
  output logic [ADDRESS_WIDTH-1:0]     address_query,
  input  logic [3:0]                   drop_query_index,
  output logic [1:0]                   drop_query,

  output logic                         fetch_valid,
  output logic [3:0]                   fetch_index,
  output logic [POOL_INDEX_WIDTH-1:0]  fetch_pool_index,
  input  logic                         fetch_take,
  input  logic                         data_arrival,
  input  logic [3:0]                   data_arrival_index,
  input  logic                         data_arrival_slot,

  output logic                         idle
);

  localparam int ENTRIES = 16;

  // entries
  logic [ENTRIES-1:0]          valid_q;
  logic [ENTRIES-1:0]          write_q;
  logic [ENTRIES-1:0]          waiting_q;
  logic [ENTRIES-1:0]          activated_q;
  logic [ENTRIES-1:0]          fetched_q;
  logic [ENTRIES-1:0]          loaded_q;
  logic [ENTRIES-1:0]          slot_q;
  logic [1:0]                  drop_q [ENTRIES];
  logic [TAG_WIDTH-1:0]        tag_q [ENTRIES];
  logic [ADDRESS_WIDTH-1:0]    address_q [ENTRIES];
  logic [POOL_INDEX_WIDTH-1:0] pool_q [ENTRIES];

  // lookup stage
  logic                        stage_valid_q;
  logic                        stage_write_q;
  logic                        stage_replay_q;
  logic [ENTRIES-1:0]          stage_replay_entry_q;
  logic [TAG_WIDTH-1:0]        stage_tag_q;
  logic [ADDRESS_WIDTH-1:0]    stage_address_q;
  logic [POOL_INDEX_WIDTH-1:0] stage_pool_q;
  logic [ENTRIES-1:0]          insert_entry_q;
  logic                        stage_valid_previous_q;

  // admission
  logic                        ready_q;
  logic                        read_entered_q;
  logic                        replay_slot_q;
  logic [ENTRIES-1:0]          replay_entry_q;
  logic [4:0]                  count_q;

  // picks
  logic [ENTRIES-1:0]          act_entry_q;
  logic [ENTRIES-1:0]          fetch_entry_q;
  logic [ENTRIES-1:0]          link_entry_q;
  logic                        link_valid_q;

  logic                        accept;
  logic                        accept_read;
  logic                        read_entering;
  logic                        stage_insert;
  logic                        stage_hit_now;
  logic                        replay_hit;
  logic                        replay_miss;
  logic                        room;
  logic [5:0]                  occupancy;
  logic [ENTRIES-1:0]          pair_equal;
  logic [ENTRIES-1:0]          older [ENTRIES];
  logic [ENTRIES-1:0]          older_than [ENTRIES];
  logic [ENTRIES-1:0]          same_pair [ENTRIES];
  logic [ENTRIES-1:0]          dependency_clear;
  logic [ENTRIES-1:0]          dependency_clear_q;
  logic [ENTRIES-1:0]          replay_candidate;
  logic [ENTRIES-1:0]          replay_pick;
  logic [ENTRIES-1:0]          act_candidate;
  logic [ENTRIES-1:0]          fetch_candidate;
  logic [ENTRIES-1:0]          free_candidate;
  logic [ENTRIES-1:0]          insert_pick;
  logic [ENTRIES-1:0]          write_done_entry;
  logic [ENTRIES-1:0]          fill_done_entry;
  logic [ENTRIES-1:0]          fill_link_entry;
  logic [ENTRIES-1:0]          link_head;
  logic [ENTRIES-1:0]          link_in_pair;
  logic [ENTRIES-1:0]          link_only_head;
  logic [ENTRIES-1:0]          link_candidate;
  logic [ENTRIES-1:0]          link_pick;
  logic [ENTRIES-1:0]          link_pick_insert;
  logic                        link_ok;
  logic                        link_ok_insert;
  logic                        stage_pair_read;
  logic                        stage_pair_alone;
  logic [ENTRIES-1:0]          arrival_entry;
  logic [ENTRIES-1:0]          freed;
  logic [BANKS-1:0]            entry_bank_ready;
  logic                        pair_has_read;
  logic [4:0]                  valid_count;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] result;
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = vector[i] & ~|(vector & ((ENTRIES'(1) << i) - ENTRIES'(1)));
    end
    return result;
  endfunction

  function automatic logic [3:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [3:0] result;
    result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        result = result | 4'(i);
      end
    end
    return result;
  endfunction

  // at most one read every three cycles, and only with queue room
  assign accept = req_valid & ready_q;
  assign accept_read = accept & (req_header[45:44] != REQUEST_WRITE);
  assign read_entering = accept_read | replay_slot_q;
  assign occupancy = {1'b0, count_q} + {5'd0, stage_valid_previous_q} + {5'd0, stage_valid_q} + {5'd0, accept};
  assign room = occupancy <= 6'd15;

  always_comb begin
    replay_candidate = valid_q & waiting_q & dependency_clear_q;
    replay_pick = lowest(replay_candidate);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      read_entered_q <= 1'b0;
      replay_slot_q <= 1'b0;
      stage_valid_previous_q <= 1'b0;
      count_q <= '0;
    end else begin
      replay_slot_q <= (|replay_candidate) & ~read_entering & ~read_entered_q & ~replay_slot_q;
      ready_q <= room & ~sleep_request & ~hold & ~read_entering & ~read_entered_q & ~((|replay_candidate) & ~replay_slot_q);
      read_entered_q <= read_entering;
      stage_valid_previous_q <= stage_valid_q;
      count_q <= valid_count;
    end
  end

  always_ff @(posedge clk) begin
    replay_entry_q <= replay_pick;
  end

  always_comb begin
    valid_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      valid_count = valid_count + {4'd0, valid_q[i]};
    end
  end

  assign req_ready = ready_q;

  // lookup stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_replay_q <= 1'b0;
    end else begin
      stage_valid_q <= accept | replay_slot_q;
      stage_replay_q <= replay_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_slot_q) begin
      stage_write_q <= 1'b0;
      stage_replay_entry_q <= replay_entry_q;
      for (int i = 0; i < ENTRIES; i++) begin
        if (replay_entry_q[i]) begin
          stage_tag_q <= tag_q[i];
          stage_address_q <= address_q[i];
        end
      end
    end else if (accept) begin
      stage_write_q <= req_header[45:44] == REQUEST_WRITE;
      stage_tag_q <= req_header[43:35];
      stage_address_q <= req_header[34:13];
      stage_pool_q <= req_header[12:6];
    end
  end

  assign stage_read = stage_valid_q & ~stage_write_q;
  assign stage_write = stage_valid_q & stage_write_q;
  assign stage_address = stage_address_q;
  assign stage_hit_now = stage_read & stage_hit;
  assign stage_insert = stage_valid_q & ~stage_replay_q & ~stage_hit_now;
  assign replay_hit = stage_replay_q & stage_hit;
  assign replay_miss = stage_replay_q & ~stage_hit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pair_equal[i] = address_q[i][ADDRESS_WIDTH-1:1] == stage_address_q[ADDRESS_WIDTH-1:1];
    end
  end

  // a read behind another read of its pair waits for that fill and then looks up again
  assign pair_has_read = |(valid_q & ~write_q & pair_equal);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= stage_hit_now;
    end
  end

  always_ff @(posedge clk) begin
    hit_tag <= stage_tag_q;
  end

  // insertion slot, chosen a cycle ahead
  assign free_candidate = ~valid_q & ~(stage_valid_q ? insert_entry_q : '0);
  assign insert_pick = lowest(free_candidate);

  always_ff @(posedge clk) begin
    insert_entry_q <= insert_pick;
  end

  // age and same-pair matrices, one flop per pair of entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    assign older[i][i] = 1'b0;
    assign same_pair[i][i] = 1'b0;
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_column
      logic older_bit_q;
      logic same_pair_bit_q;

      always_ff @(posedge clk) begin
        if (stage_insert && insert_entry_q[j]) begin
          older_bit_q <= 1'b1;
          same_pair_bit_q <= pair_equal[i];
        end else if (stage_insert && insert_entry_q[i]) begin
          older_bit_q <= 1'b0;
          same_pair_bit_q <= pair_equal[j];
        end
      end

      assign older[i][j] = older_bit_q;
      assign older[j][i] = ~older_bit_q;
      assign same_pair[i][j] = same_pair_bit_q;
      assign same_pair[j][i] = same_pair_bit_q;
    end
  end

  // entry j is older than entry i in older[j][i] and older_than[i][j]
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        older_than[i][j] = older[j][i];
      end
    end
  end

  // registered a cycle late, with a new entry blocked in its first cycle because its row is not yet valid
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        blocked = blocked | (valid_q[j] & same_pair[i][j] & older[j][i]);
      end
      dependency_clear[i] = ~blocked;
    end
  end

  always_ff @(posedge clk) begin
    dependency_clear_q <= dependency_clear & ~(stage_insert ? insert_entry_q : '0);
  end

  // entry updates
  always_comb begin
    write_done_entry = '0;
    fill_done_entry = '0;
    arrival_entry = '0;
    write_done_entry[write_done_index] = write_done;
    fill_done_entry[fill_done_index] = fill_done;
    fill_link_entry = '0;
    fill_link_entry[fill_link_index] = fill_done & fill_link;
    arrival_entry[data_arrival_index] = data_arrival;
  end

  assign freed = write_done_entry | fill_done_entry | fill_link_entry | (replay_hit ? stage_replay_entry_q : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~freed) | (stage_insert ? insert_entry_q : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (stage_insert && insert_entry_q[i]) begin
        write_q[i] <= stage_write_q;
        waiting_q[i] <= ~stage_write_q & pair_has_read;
        activated_q[i] <= 1'b0;
        fetched_q[i] <= 1'b0;
        loaded_q[i] <= 1'b0;
        drop_q[i] <= 2'b00;
        tag_q[i] <= stage_tag_q;
        address_q[i] <= stage_address_q;
        pool_q[i] <= stage_pool_q;
      end else begin
        if (replay_miss && stage_replay_entry_q[i]) begin
          waiting_q[i] <= 1'b0;
        end
        if (act_issue && act_entry_q[i]) begin
          activated_q[i] <= 1'b1;
        end
        if (link_take && link_entry_q[i]) begin
          activated_q[i] <= 1'b1;
          waiting_q[i] <= 1'b0;
        end
        if (fetch_take && fetch_entry_q[i]) begin
          fetched_q[i] <= 1'b1;
        end
        if (arrival_entry[i]) begin
          loaded_q[i] <= 1'b1;
          slot_q[i] <= data_arrival_slot;
        end
        // a fill must not install a half that a write accepted since has covered
        if (stage_write && pair_equal[i] && !write_q[i]) begin
          drop_q[i][stage_address_q[0]] <= 1'b1;
        end
      end
    end
  end

  // activate pick, oldest eligible entry first
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_bank_ready[i] = bank_ready[address_q[i][8:5]];
    end
    act_candidate = valid_q & ~activated_q & ~waiting_q & dependency_clear_q & entry_bank_ready;
    act_candidate = act_candidate & (loaded_q | ~write_q);
    act_candidate = act_candidate & {ENTRIES{act_enable & ~act_issue}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_entry_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        act_entry_q[i] <= act_candidate[i] & ~|(act_candidate & older_than[i]);
      end
    end
  end

  assign act_valid = |act_entry_q;
  assign act_index = encode(act_entry_q);

  always_comb begin
    act_row = '0;
    act_bank = '0;
    act_column = '0;
    act_write = 1'b0;
    act_slot = 1'b0;
    act_tag = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (act_entry_q[i]) begin
        act_row = act_row | address_q[i][21:9];
        act_bank = act_bank | address_q[i][8:5];
        act_column = act_column | address_q[i][4:0];
        act_write = act_write | write_q[i];
        act_slot = act_slot | slot_q[i];
        act_tag = act_tag | tag_q[i];
      end
    end
  end

  // link choice for the next RDA, registered a cycle ahead
  //
  // The head of the open rows can change only at a column command or at the ACT that fills an empty list.
  // A column command holds off the next RDA for at least two cycles, so the choice is made for the current
  // head, or for the activate choice while no row is open.
  always_comb begin
    link_head = '0;
    if (column_head_valid) begin
      link_head[column_head_index] = 1'b1;
    end else begin
      link_head = act_entry_q;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      link_in_pair[i] = |(same_pair[i] & link_head);
      link_only_head[i] = ~|(valid_q & same_pair[i] & older_than[i] & ~link_head);
    end
    link_candidate = valid_q & waiting_q & link_in_pair;
    link_pick = lowest(link_candidate);
    link_ok = |(link_pick & link_only_head);
  end

  // a read of the pair entering the queue in this cycle is in the queue at the next RDA
  assign stage_pair_read = stage_valid_q & ~stage_write_q & ~stage_replay_q & |(pair_equal & link_head);
  assign stage_pair_alone = ~|(valid_q & pair_equal & ~link_head);

  always_comb begin
    link_pick_insert = lowest(link_candidate | insert_entry_q);
    link_ok_insert = |(link_pick_insert & ((link_only_head & ~insert_entry_q) | (insert_entry_q & {ENTRIES{stage_pair_alone}})));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid_q <= 1'b0;
      link_entry_q <= '0;
    end else if (stage_pair_read && !stage_hit) begin
      link_valid_q <= link_ok_insert;
      link_entry_q <= link_pick_insert;
    end else begin
      link_valid_q <= link_ok;
      link_entry_q <= link_pick;
    end
  end

  assign link_valid = link_valid_q;
  assign link_index = encode(link_entry_q);

  always_comb begin
    link_tag = '0;
    link_half = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (link_entry_q[i]) begin
        link_tag = link_tag | tag_q[i];
        link_half = link_half | address_q[i][0];
      end
    end
  end

  // pool fetch, oldest write without data first
  always_comb begin
    fetch_candidate = valid_q & write_q & ~fetched_q & ~(fetch_take ? fetch_entry_q : '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_entry_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        fetch_entry_q[i] <= fetch_candidate[i] & ~|(fetch_candidate & older_than[i]);
      end
    end
  end

  assign fetch_valid = |fetch_entry_q;
  assign fetch_index = encode(fetch_entry_q);

  always_comb begin
    fetch_pool_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (fetch_entry_q[i]) begin
        fetch_pool_index = fetch_pool_index | pool_q[i];
      end
    end
  end

  // fill queries
  assign address_query = address_q[address_query_index];
  assign drop_query = drop_q[drop_query_index];

  assign idle = ~stage_valid_q & ~replay_slot_q & ~|valid_q;

endmodule
