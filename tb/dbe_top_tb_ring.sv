// Register ring host and monitor of everything the node sends
`timescale 1ns/1ps
module dbe_top_tb_ring
  import dbe_top_tb_pkg::*;
(
  input  logic       ring_clk,
  output logic       ring_rst_n,
  input  longint     core_cycle,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  // Responses later than this are missing
  localparam int RESPONSE_LIMIT = 400;

  typedef struct {
    int          id;
    logic [7:0]  command;
    logic [15:0] address;
    logic [31:0] data;
    longint      sent_ring;
    longint      sent_core;
  } request_t;

  typedef struct {
    int          status;
    logic [31:0] data;
    longint      ring_cycle;
    longint      core_cycle;
    longint      sent_core;
  } result_t;

  logic [8:0]  transmit[$];
  int          transmit_id[$];
  logic [63:0] forward_expect[$];
  logic [63:0] forward_optional[$];
  request_t    pending[$];
  request_t    optional_pending[$];
  request_t    silent[$];
  result_t     results[int];
  logic [7:0]  received[$];
  longint      received_start;
  longint      reset_asserts[$];

  int     reset_left = 4;
  logic [7:0] after_release[$];
  int     after_release_idle = 0;
  int     after_release_id = -1;
  int     next_id = 0;
  int     outstanding_limit = 1;
  longint ring_cycle = 0;
  longint optional_until = -1;
  int     forwarded = 0;
  int     answered = 0;
  int     busy_retries = 0;
  int     missed_in_row = 0;
  bit     stalled = 0;
  longint latency_least = -1;
  longint latency_most = 0;
  bit     watch = 1;

  // Messages with their times, kept while logging is set: every message the host sends, and
  // the cut messages and unmatched responses of this node, which are left to the run to judge
  bit         logging = 0;
  seen_t      sent_log[$];
  seen_t      received_log[$];
  logic [7:0] sending[$];
  realtime    sending_first;
  realtime    sending_last;
  realtime    received_first;
  realtime    received_last;

  initial begin
    ring_rst_n = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
  end

  // Reset, and bytes queued to start on the edge that releases it
  always @(negedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (reset_left > 0) begin
      ring_rst_n <= 0;
      reset_left--;
    end else if (ring_rst_n !== 1'b1) begin
      ring_rst_n <= 1;
      for (int i = after_release.size() - 1; i >= 0; i--) begin
        transmit.push_front({1'b1, after_release[i]});
        transmit_id.push_front(i == 0 ? after_release_id : -1);
      end
      repeat (after_release_idle) begin
        transmit.push_front(9'h000);
        transmit_id.push_front(-1);
      end
      after_release.delete();
      after_release_idle = 0;
      after_release_id = -1;
    end
    if (transmit.size() > 0) begin
      logic [8:0] entry;
      int id;
      entry = transmit.pop_front();
      id = transmit_id.pop_front();
      ring_in_valid <= entry[8];
      ring_in_data <= entry[7:0];
      if (id >= 0)
        foreach (pending[i])
          if (pending[i].id == id) begin
            pending[i].sent_ring = ring_cycle;
            pending[i].sent_core = core_cycle;
          end
    end else begin
      ring_in_valid <= 0;
      ring_in_data <= 0;
    end
  end

  // Reset history
  always @(negedge ring_clk)
    if (ring_rst_n !== 1'b1 && (reset_asserts.size() == 0 || reset_asserts[$] < ring_cycle - 1))
      reset_asserts.push_back(ring_cycle);
    else if (ring_rst_n !== 1'b1)
      reset_asserts[$] = ring_cycle;

  function automatic bit cut_by_reset(longint first, longint last);
    foreach (reset_asserts[i])
      if (reset_asserts[i] >= first - 1 && reset_asserts[i] <= last + 1)
        return 1;
    return 0;
  endfunction

  // Host messages as the node samples them
  always @(posedge ring_clk)
    if (ring_in_valid === 1'b1) begin
      if (sending.size() == 0)
        sending_first = $realtime;
      sending_last = $realtime;
      sending.push_back(ring_in_data);
    end else if (sending.size() > 0) begin
      if (logging)
        sent_log.push_back(seen(sending, sending_first, sending_last));
      sending.delete();
    end

  function automatic seen_t seen(logic [7:0] bytes[$], realtime first, realtime last);
    seen_t entry;
    entry.value = 0;
    for (int i = 0; i < 8 && i < bytes.size(); i++)
      entry.value[8 * (7 - i) +: 8] = bytes[i];
    entry.size = bytes.size();
    entry.first = first;
    entry.last = last;
    return entry;
  endfunction

  // Receive
  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b1 && ring_cycle > 8 && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
    if (ring_out_valid === 1'b1) begin
      if (received.size() == 0) begin
        received_start = ring_cycle;
        received_first = $realtime;
      end
      received_last = $realtime;
      received.push_back(ring_out_data);
    end else if (received.size() > 0) begin
      take_message(received_start, ring_cycle - 1);
      received.delete();
    end
    check_timeouts();
  end

  function automatic int find_request(ref request_t list[$], input logic [63:0] value);
    foreach (list[i])
      if (list[i].command[3:0] == value[59:56] && list[i].address == value[47:32])
        return i;
    return -1;
  endfunction

  function automatic void take_message(longint first, longint last);
    logic [63:0] value;
    int index;

    if (received.size() != 8) begin
      if (logging)
        received_log.push_back(seen(received, received_first, received_last));
      if (cut_by_reset(first, last))
        note($sformatf("ring: message of %0d bytes cut by the ring reset", received.size()));
      else
        fail($sformatf("ring: message of %0d bytes on ring_out (ring cycles %0d to %0d)",
                       received.size(), first, last));
      return;
    end
    value = {received[0], received[1], received[2], received[3],
             received[4], received[5], received[6], received[7]};
    checks++;

    // Forwarded traffic, in order
    foreach (forward_expect[i])
      if (forward_expect[i] == value) begin
        if (i > 0)
          fail($sformatf("ring: %0d forwarded messages lost before %h", i, value));
        for (int k = 0; k <= i; k++)
          void'(forward_expect.pop_front());
        forwarded++;
        return;
      end

    // Responses of this node
    if (value[63]) begin
      index = find_request(pending, value);
      if (index >= 0) begin
        finish_request(pending[index], value);
        pending.delete(index);
        return;
      end
      index = find_request(optional_pending, value);
      if (index >= 0 && last <= optional_until) begin
        finish_request(optional_pending[index], value);
        optional_pending.delete(index);
        return;
      end
      index = find_request(silent, value);
      if (index >= 0) begin
        fail($sformatf("ring: response %h to a request that must not be answered", value));
        silent.delete(index);
        return;
      end
      if (logging) begin
        received_log.push_back(seen(received, received_first, received_last));
        return;
      end
    end
    foreach (forward_optional[i])
      if (forward_optional[i] == value) begin
        if (last > optional_until)
          fail($sformatf("ring: message %h left after the ring reset that should drop it", value));
        forward_optional.delete(i);
        return;
      end
    fail($sformatf("ring: unexpected message %h", value));
  endfunction

  function automatic void finish_request(request_t request, logic [63:0] value);
    result_t result;
    int status;

    status = value[61:60];
    if (value[62] !== 1'b0 || value[55:48] !== 8'h00 || value[47:32] !== request.address)
      fail($sformatf("ring: malformed response %h to %h", value,
                     message(request.command, 0, request.address, request.data)));
    if (!(request.command == CMD_READ && status == ST_OK) && value[31:0] !== request.data)
      fail($sformatf("ring: response %h does not carry the request data %h", value, request.data));
    result.status = status;
    result.data = value[31:0];
    result.ring_cycle = ring_cycle;
    result.core_cycle = core_cycle;
    result.sent_core = request.sent_core;
    results[request.id] = result;
    answered++;
    missed_in_row = 0;
    if (request.sent_ring >= 0) begin
      if (latency_least < 0 || ring_cycle - request.sent_ring < latency_least)
        latency_least = ring_cycle - request.sent_ring;
      if (ring_cycle - request.sent_ring > latency_most)
        latency_most = ring_cycle - request.sent_ring;
    end
  endfunction

  function automatic void check_timeouts();
    for (int i = pending.size() - 1; i >= 0; i--)
      if (pending[i].sent_ring >= 0 && ring_cycle - pending[i].sent_ring > RESPONSE_LIMIT) begin
        result_t result;
        if (watch) begin
          fail($sformatf("ring: no response to %h", message(pending[i].command, 0,
                         pending[i].address, pending[i].data)));
          missed_in_row++;
          stalled = missed_in_row >= 8;
        end
        result.status = -1;
        result.data = 'x;
        result.ring_cycle = ring_cycle;
        result.core_cycle = core_cycle;
        result.sent_core = pending[i].sent_core;
        results[pending[i].id] = result;
        pending.delete(i);
      end
    if (optional_until >= 0 && ring_cycle > optional_until) begin
      foreach (optional_pending[i])
        silent.push_back(optional_pending[i]);
      optional_pending.delete();
    end
  endfunction

  // Queueing
  task automatic push_bytes(logic [7:0] bytes[$], int gap, int id);
    foreach (bytes[i]) begin
      transmit.push_back({1'b1, bytes[i]});
      transmit_id.push_back(i == 0 ? id : -1);
    end
    repeat (gap) begin
      transmit.push_back(9'h000);
      transmit_id.push_back(-1);
    end
  endtask

  task automatic push_message(logic [63:0] value, int gap, int id);
    logic [7:0] bytes[$];
    for (int i = 7; i >= 0; i--)
      bytes.push_back(value[8 * i +: 8]);
    push_bytes(bytes, gap, id);
  endtask

  task automatic post(input logic [7:0] command, input logic [15:0] address,
                      input logic [31:0] data, output int id, input int gap = 1);
    request_t request;
    while (pending.size() >= outstanding_limit)
      @(negedge ring_clk);
    id = next_id++;
    request.id = id;
    request.command = command;
    request.address = address;
    request.data = data;
    request.sent_ring = -1;
    request.sent_core = -1;
    pending.push_back(request);
    push_message(message(command, 8'h00, address, data), gap, id);
  endtask

  task automatic wait_result(input int id, output int status, output logic [31:0] data);
    while (!results.exists(id))
      @(negedge ring_clk);
    status = results[id].status;
    data = results[id].data;
  endtask

  task automatic request(input logic [7:0] command, input logic [15:0] address,
                         input logic [31:0] data, output int status, output logic [31:0] read_data);
    int id;
    post(command, address, data, id);
    wait_result(id, status, read_data);
  endtask

  // Traffic for other nodes; requests leave with one hop less
  task automatic send_other(logic [7:0] command, logic [7:0] hops, logic [15:0] address,
                            logic [31:0] data, int gap = 1);
    logic [63:0] value;
    value = message(command, hops, address, data);
    push_message(value, gap, -1);
    if (!command[7])
      value[55:48] = hops - 1;
    forward_expect.push_back(value);
  endtask

  // Bytes that the node must drop or ignore
  task automatic send_raw(logic [7:0] bytes[$], int gap);
    push_bytes(bytes, gap, -1);
  endtask

  function automatic void expect_silence(logic [7:0] command, logic [15:0] address, logic [31:0] data);
    request_t request;
    request.id = -1;
    request.command = command;
    request.address = address;
    request.data = data;
    request.sent_ring = -1;
    request.sent_core = -1;
    silent.push_back(request);
  endfunction

  // Request whose answer must never come
  task automatic post_silent(logic [7:0] command, logic [15:0] address, logic [31:0] data, int gap = 1);
    request_t request;
    request.id = -1;
    request.command = command;
    request.address = address;
    request.data = data;
    request.sent_ring = -1;
    request.sent_core = -1;
    silent.push_back(request);
    push_message(message(command, 8'h00, address, data), gap, -1);
  endtask

  task automatic wait_sent();
    while (transmit.size() > 0)
      @(negedge ring_clk);
    @(negedge ring_clk);
  endtask

  task automatic wait_quiet(int cycles = 60);
    wait_sent();
    while (pending.size() > 0)
      @(negedge ring_clk);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Ring reset of some cycles; the bytes given start on the releasing edge
  task automatic reset(int cycles, logic [7:0] first_bytes[$]);
    @(negedge ring_clk);
    reset_left = cycles;
    after_release = first_bytes;
    note_reset();
    while (reset_left > 0 || ring_rst_n !== 1'b1)
      @(negedge ring_clk);
  endtask

  // Ring reset, then a request for this node a few idle cycles after the release
  task automatic reset_then_request(input int cycles, input int idle, input logic [7:0] command,
                                    input logic [15:0] address, input logic [31:0] data, output int id);
    request_t request;
    logic [63:0] value;
    @(negedge ring_clk);
    reset_left = cycles;
    note_reset();
    id = next_id++;
    request.id = id;
    request.command = command;
    request.address = address;
    request.data = data;
    request.sent_ring = -1;
    request.sent_core = -1;
    pending.push_back(request);
    value = message(command, 8'h00, address, data);
    after_release.delete();
    for (int i = 7; i >= 0; i--)
      after_release.push_back(value[8 * i +: 8]);
    after_release_idle = idle;
    after_release_id = id;
    while (reset_left > 0 || ring_rst_n !== 1'b1)
      @(negedge ring_clk);
  endtask

  // At a ring reset nothing held may leave once the reset has acted
  function automatic void note_reset();
    foreach (forward_expect[i])
      forward_optional.push_back(forward_expect[i]);
    forward_expect.delete();
    foreach (pending[i])
      optional_pending.push_back(pending[i]);
    pending.delete();
    optional_until = ring_cycle + 4;
  endfunction

  function automatic bit expectations_met();
    return forward_expect.size() == 0 && pending.size() == 0;
  endfunction

  // The node answers BUSY to a request that arrives before its previous response has left,
  // so bulk transfers keep one request outstanding.
  task automatic read_words(ref logic [15:0] addresses[$], ref logic [31:0] words[$], input int limit = 1);
    int ids[$];
    outstanding_limit = limit;
    words.delete();
    foreach (addresses[i]) begin
      int id;
      post(CMD_READ, addresses[i], 32'h0, id);
      ids.push_back(id);
    end
    foreach (ids[i]) begin
      int status;
      logic [31:0] data;
      wait_result(ids[i], status, data);
      for (int tries = 0; status == ST_BUSY && tries < 8; tries++) begin
        busy_retries++;
        request(CMD_READ, addresses[i], 32'h0, status, data);
      end
      if (status != ST_OK)
        fail($sformatf("ring: read of %h answered %s", addresses[i], status_name(status)));
      words.push_back(data);
    end
    outstanding_limit = 1;
  endtask

endmodule
