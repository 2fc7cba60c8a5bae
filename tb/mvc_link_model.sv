module mvc_link_model
  import mvc_pkg::*;
  import mvc_ref_model::*;
#(
  // edges after the reset pin falls at which the packer may still drive FLITs
  parameter int RESET_SETTLE = 3,
  // two requests waiting in the link port, and one edge between a response leaving and its slot freeing
  parameter int SPAN_SLACK = 3
) (
  input  logic                           clk,
  input  logic                           reset_n,
  output logic                           link_req_valid,
  output logic [REQUEST_FLIT_WIDTH-1:0]  link_req_flit,
  input  logic                           link_req_ready,
  input  logic [1:0]                     link_rsp_valid,
  input  logic [RESPONSE_FLIT_WIDTH-1:0] link_rsp_flit0,
  input  logic [RESPONSE_FLIT_WIDTH-1:0] link_rsp_flit1,
  output logic [1:0]                     link_rsp_credit
);

  typedef enum int {CREDIT_PROMPT, CREDIT_HOLD, CREDIT_TRICKLE, CREDIT_RANDOM} credit_mode_t;

  typedef struct {
    logic [1:0] command;
    int vault;
    logic [ADDRESS_WIDTH-1:0] address;
    block_t data;
  } request_t;

  typedef struct {
    longint arrival;
    longint cycle;
    int vault;
    logic [1:0] command;
    logic [ADDRESS_WIDTH-1:0] address;
    block_t data;
    block_t previous;
    bit previous_known;
  } accepted_t;

  typedef struct {
    logic [TAG_WIDTH-1:0] tag;
    int vault;
    bit write;
    bit bad_command;
    logic [4:0] tail;
    longint arrival;
    longint accepted_cycle;
    longint cycle;
  } answer_t;

  mvc_reference reference;

  // the link leaves its outputs at once when its reset pin falls
  logic request_valid;
  logic [1:0] credit;
  assign link_req_valid = request_valid & reset_n;
  assign link_rsp_credit = reset_n ? credit : 2'b00;

  // request side
  request_t requests[$];
  accepted_t accepted[512];
  logic [TAG_WIDTH-1:0] next_tag;
  bit sending_data;
  block_t data_flit;
  longint accepted_requests;
  int gap_percent;
  longint last_accept_cycle;
  logic [VAULTS-1:0] disabled_allowed;
  logic [TAG_WIDTH-1:0] disabled_writes[$];
  int max_span;

  // response side
  credit_mode_t credit_mode;
  int trickle_min;
  int trickle_max;
  int trickle_wait;
  int random_percent;
  longint flits_received;
  longint flits_since_reset;
  longint credits_since_reset;
  flit_t packet[3];
  bit started_on_lane0;
  logic [TAG_WIDTH-1:0] lane0_tag;
  int packet_flits;
  int packet_length;
  longint packet_start;
  longint last_response_cycle;
  answer_t answers[$];
  bit keep_answers;
  longint packets_completed;
  int failures;

  // oldest-first check over a quiet window
  bit order_window;
  longint window_opened;
  longint window_admitted;
  int order_comparisons;
  answer_t window_packets[$];

  // reset tracking
  longint cycle;
  longint reset_cycles;
  longint request_reset_cycles;
  bit in_reset;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL link %t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // bench API

  function automatic void push_read(int vault, logic [ADDRESS_WIDTH-1:0] address);
    requests.push_back('{REQUEST_READ, vault, address, '0});
  endfunction

  function automatic void push_write(int vault, logic [ADDRESS_WIDTH-1:0] address, block_t data);
    requests.push_back('{REQUEST_WRITE, vault, address, data});
  endfunction

  function automatic void push_command(logic [1:0] command, int vault, logic [ADDRESS_WIDTH-1:0] address);
    requests.push_back('{command, vault, address, '0});
  endfunction

  function automatic int queued();
    return requests.size() + (sending_data ? 1 : 0);
  endfunction

  // from now on requests to the vault may be answered as disabled, and so may the two that the link
  // port may still hold, since the distributor decides at admission
  function automatic void allow_disabled(int vault);
    disabled_allowed[vault] = 1;
    foreach (reference.pending[tag]) begin
      if (reference.pending[tag].vault == vault && accepted[tag].arrival >= accepted_requests - 2) begin
        reference.allow_disabled(TAG_WIDTH'(tag));
        if (reference.pending[tag].write) disabled_writes.push_back(TAG_WIDTH'(tag));
      end
    end
  endfunction

  // every request accepted before this count has been admitted or refused, since the link port holds at
  // most two that the distributor has not yet decided on
  function automatic longint decided_requests();
    return accepted_requests - 2;
  endfunction

  function automatic void credits_prompt();
    credit_mode = CREDIT_PROMPT;
  endfunction

  function automatic void credits_hold();
    credit_mode = CREDIT_HOLD;
  endfunction

  function automatic void credits_trickle(int minimum, int maximum);
    credit_mode = CREDIT_TRICKLE;
    trickle_min = minimum;
    trickle_max = maximum;
    trickle_wait = minimum;
  endfunction

  function automatic void credits_random(int percent);
    credit_mode = CREDIT_RANDOM;
    random_percent = percent;
  endfunction

  function automatic bit credits_held();
    return credit_mode == CREDIT_HOLD;
  endfunction

  // FLITs that the packer may still send on the credits that it holds
  function automatic longint design_credits();
    return LINK_CREDITS + credits_since_reset - flits_since_reset;
  endfunction

  function automatic longint owed_credits();
    return flits_since_reset - credits_since_reset;
  endfunction

  function automatic bit mid_packet();
    return packet_flits != 0;
  endfunction

  function automatic void order_window_open();
    window_packets.delete();
    window_opened = cycle;
    window_admitted = accepted_requests - 2;
    order_comparisons = 0;
    order_window = 1;
  endfunction

  // every packet must be older than the next packet of each other source, since every head was eligible;
  // the distributor's error responses are the ninth source. A head accepted after the window opened, or one
  // of the two that the link port may still hold then, may not have existed when the packet was chosen.
  function automatic void order_window_close();
    int next_of[VAULTS + 1];
    order_window = 0;
    for (int i = 0; i < window_packets.size(); i++) begin
      for (int u = 0; u <= VAULTS; u++) next_of[u] = -1;
      for (int j = window_packets.size() - 1; j > i; j--) next_of[window_packets[j].vault] = j;
      for (int u = 0; u <= VAULTS; u++) begin
        if (u == window_packets[i].vault || next_of[u] < 0) continue;
        if (window_packets[next_of[u]].arrival >= window_admitted) continue;
        order_comparisons++;
        if (tag_older(window_packets[next_of[u]].tag, window_packets[i].tag))
          fail($sformatf("tag %0d (source %0d) started at cycle %0d before the older head tag %0d of source %0d",
                         window_packets[i].tag, window_packets[i].vault, window_packets[i].cycle,
                         window_packets[next_of[u]].tag, u));
      end
    end
  endfunction

  initial begin
    request_valid = 0;
    link_req_flit = '0;
    credit = '0;
    next_tag = '0;
    sending_data = 0;
    accepted_requests = 0;
    gap_percent = 0;
    last_accept_cycle = 0;
    disabled_allowed = '0;
    max_span = 0;
    packets_completed = 0;
    credit_mode = CREDIT_PROMPT;
    trickle_min = 1;
    trickle_max = 1;
    trickle_wait = 0;
    random_percent = 50;
    flits_received = 0;
    flits_since_reset = 0;
    credits_since_reset = 0;
    packet_flits = 0;
    packet_length = 0;
    packet_start = 0;
    last_response_cycle = 0;
    keep_answers = 0;
    failures = 0;
    order_window = 0;
    cycle = 0;
    reset_cycles = 0;
    request_reset_cycles = 0;
    in_reset = 0;
  end

  // responses

  function automatic void complete_packet();
    string message;
    answer_t answer;
    mvc_expected entry;
    answer.tag = response_tag(packet[0]);
    answer.vault = -1;
    answer.write = 0;
    answer.bad_command = 0;
    answer.tail = packet_length == 3 ? packet[2][68:64] : packet[0][68:64];
    answer.arrival = accepted[answer.tag].arrival;
    answer.accepted_cycle = accepted[answer.tag].cycle;
    answer.cycle = packet_start;
    if (reference.pending.exists(int'(answer.tag))) begin
      entry = reference.pending[int'(answer.tag)];
      answer.vault = entry.vault;
      answer.write = entry.write;
      answer.bad_command = entry.bad_command;
    end
    message = reference.check_response(packet[0], packet[1], packet[2], packet_length);
    if (message != "") begin
      // the tag counts as answered, so one wrong response is reported once
      fail(message);
      if (reference.pending.exists(int'(answer.tag))) reference.pending.delete(int'(answer.tag));
    end
    if (keep_answers) answers.push_back(answer);
    if (order_window && packet_start > 0) begin
      if (answer.tail[4:2] != 0 || answer.vault < 0) answer.vault = VAULTS;
      window_packets.push_back(answer);
    end
    packet_flits = 0;
    packets_completed++;
    last_response_cycle = cycle;
  endfunction

  // credits: what the packer may hold before this FLIT, an upper bound of its own count
  function automatic void take_flit(flit_t flit, longint credits, int lane);
    int length;
    if (packet_flits == 0) begin
      length = response_length(flit);
      if (length != 1 && length != 3) begin
        fail($sformatf("header FLIT 0x%032h with length %0d", flit, length));
        return;
      end
      if (credits < length)
        fail($sformatf("response tag %0d of %0d FLITs started with %0d credits", response_tag(flit), length,
                       credits));
      if (lane == 1 && started_on_lane0 && !tag_older(lane0_tag, response_tag(flit)))
        fail($sformatf("responses started together with tag %0d on lane 0 and the older tag %0d on lane 1",
                       lane0_tag, response_tag(flit)));
      if (lane == 0) begin
        started_on_lane0 = 1;
        lane0_tag = response_tag(flit);
      end
      packet_length = length;
      packet_start = order_window ? cycle : 0;
    end
    packet[packet_flits] = flit;
    packet_flits++;
    if (packet_flits == packet_length) complete_packet();
  endfunction

  function automatic void next_credit();
    int give;
    give = 0;
    case (credit_mode)
      CREDIT_PROMPT: give = owed_credits() > 1 ? 2 : int'(owed_credits());
      CREDIT_RANDOM: begin
        for (int i = 0; i < 2; i++) begin
          if (owed_credits() > give && $urandom_range(99) < random_percent) give++;
        end
      end
      CREDIT_TRICKLE: begin
        if (trickle_wait > 0) trickle_wait--;
        if (trickle_wait == 0 && owed_credits() > 0) begin
          give = 1;
          trickle_wait = int'($urandom_range(trickle_max, trickle_min));
        end
      end
      default: give = 0;
    endcase
    credit <= give == 2 ? 2'b11 : give == 1 ? 2'b01 : 2'b00;
  endfunction

  always @(posedge clk) begin
    logic [1:0] valid;
    int flits;
    cycle++;
    valid = link_rsp_valid;

    if (!reset_n) begin
      // the link is reset with CLK_Q and forgets the packet in progress
      if (!in_reset) reset_cycles = 0;
      in_reset = 1;
      reset_cycles++;
      packet_flits = 0;
      flits_since_reset = 0;
      credits_since_reset = 0;
      trickle_wait = trickle_min;
      credit <= '0;
      if (reset_cycles > RESET_SETTLE && valid !== 2'b00)
        fail($sformatf("link_rsp_valid %b during the CLK_Q reset", valid));
    end else begin
      in_reset = 0;
      if ($isunknown(valid)) begin
        fail("link_rsp_valid unknown");
      end else begin
        if (valid == 2'b10) fail("link_rsp_valid[1] without valid[0]");
        flits = int'(valid[0]) + int'(valid[1]);
        if (flits > design_credits())
          fail($sformatf("%0d FLITs with %0d credits at the packer", flits, design_credits()));
        if (packet_flits != 0 && !valid[0]) fail("empty lane 0 slot inside a response");
        started_on_lane0 = 0;
        if (valid[0]) take_flit(link_rsp_flit0, design_credits(), 0);
        if (valid[0] && packet_flits != 0 && !valid[1]) fail("empty lane 1 slot inside a response");
        if (valid[1]) take_flit(link_rsp_flit1, design_credits() - 1, 1);
        flits_since_reset += flits;
        flits_received += flits;
      end
      credits_since_reset += int'(credit[0]) + int'(credit[1]);
      next_credit();
    end
  end

  // requests

  function automatic logic [TAG_WIDTH-1:0] distance_to_oldest(logic [TAG_WIDTH-1:0] tag);
    logic [TAG_WIDTH-1:0] distance;
    logic [TAG_WIDTH-1:0] widest;
    widest = '0;
    foreach (reference.pending[outstanding]) begin
      distance = tag - TAG_WIDTH'(outstanding);
      if (distance > widest) widest = distance;
    end
    return widest;
  endfunction

  function automatic void accept_header(request_t request, logic [TAG_WIDTH-1:0] tag);
    string message;
    accepted_t entry;
    int span;

    // every tag in flight stays within the tag table's reach of the newest
    span = int'(distance_to_oldest(tag));
    if (span > max_span) max_span = span;
    if (span > TAG_SLOTS - 1 + SPAN_SLACK)
      fail($sformatf("tag %0d accepted while tag %0d is outstanding", tag, tag - TAG_WIDTH'(span)));
    entry.arrival = accepted_requests;
    entry.cycle = cycle;
    entry.vault = request.command inside {REQUEST_READ, REQUEST_WRITE} ? request.vault : -1;
    entry.command = request.command;
    entry.address = request.address;
    entry.data = request.data;
    entry.previous = reference.block_value(request.vault, request.address);
    entry.previous_known = reference.block_known(request.vault, request.address);
    accepted[int'(tag)] = entry;
    accepted_requests++;
    last_accept_cycle = cycle;
    case (request.command)
      REQUEST_READ: message = reference.accept_read(request.vault, tag, request.address);
      REQUEST_WRITE: message = reference.accept_write(request.vault, tag, request.address, request.data);
      default: message = reference.accept_bad_command(tag);
    endcase
    if (message != "") fail(message);
    if (entry.vault >= 0 && disabled_allowed[entry.vault]) begin
      reference.allow_disabled(tag);
      if (request.command == REQUEST_WRITE) disabled_writes.push_back(tag);
    end
  endfunction

  always @(posedge clk) begin
    request_t request;
    // this block keeps its own count, since the order of two blocks on one edge is free
    if (!reset_n) begin
      request_valid <= 0;
      sending_data = 0;
      request_reset_cycles++;
      if (request_reset_cycles > RESET_SETTLE && link_req_ready === 1'b1) fail("link_req_ready high during the CLK_Q reset");
    end else begin
      request_reset_cycles = 0;
      if ($isunknown(link_req_ready)) fail("link_req_ready unknown");
      if (request_valid && link_req_ready === 1'b1) begin
        if (sending_data) begin
          sending_data = 0;
        end else begin
          request = requests.pop_front();
          accept_header(request, next_tag);
          next_tag++;
          if (request.command == REQUEST_WRITE) begin
            sending_data = 1;
            data_flit = request.data;
          end
        end
      end

      // a presented FLIT stays until it is taken
      if (!request_valid || link_req_ready === 1'b1) begin
        if ((sending_data || requests.size() != 0) && $urandom_range(99) >= gap_percent) begin
          request_valid <= 1;
          if (sending_data) link_req_flit <= data_flit;
          else link_req_flit <= link_header(requests[0].command, next_tag, requests[0].vault, requests[0].address);
        end else begin
          request_valid <= 0;
        end
      end
    end
  end

endmodule
