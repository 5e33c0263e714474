  // instance 1 on both ports, each port on its own issue port and walking the slices
  int stream_sent [2];
  longint stream_throttled;

  function automatic logic [71:0] stream_word(int p);
    int slice;
    int traffic_class;
    int bank_index;
    int row;
    logic [3:0] mask;
    bit write;
    slice = (2 * p + stream_sent[p]) % 4;
    traffic_class = random_below(4);
    bank_index = random_below(16);
    row = random_below(16);
    mask = 4'(random_below(16));
    write = random_below(2) == 1;
    stream_sent[p]++;
    return queue_word(1, traffic_class, slice, p, bank_index, row, mask, write);
  endfunction

  // keeps a request ready on both ports for every edge
  task automatic stream_edges(int count);
    repeat (count) begin
      for (int p = 0; p < 2; p++) begin
        while (directed[p].size() < 2) begin
          send(p, stream_word(p));
        end
      end
      wait_edges(1);
      stream_throttled += longint'(throttle_now[1] === 1'b1);
    end
  endtask

  // two requests per cycle of one instance through a stall of issue port 0
  task automatic test_stallrate();
    int saved_latency [2];
    longint stream_start;
    longint hold_edge;
    longint before_issued;
    longint after_issued;
    longint before_per_kcycle;
    longint after_per_kcycle;
    logic [31:0] parked;

    control_depth[0] = 63;
    control_depth[1] = 63;
    precondition();
    saved_latency[0] = control_latency_min;
    saved_latency[1] = control_latency_max;
    control_latency_min = 1;
    control_latency_max = 1;

    // the last request of a throttled instance is accepted 8 edges after the edge that samples the bit
    l2_honor = 1;
    l2_delay = 9;
    l2_prompt = 1;
    stream_sent[0] = 0;
    stream_sent[1] = 0;
    stream_start = edge_count + 1;

    // rate over the 250 cycles ahead of the stall
    stream_edges(50);
    before_issued = issue_total;
    stream_edges(250);
    before_issued = issue_total - before_issued;

    // port 0 credits withheld for 136 edges
    hold_edge = edge_count + 1;
    control_hold[0] = 1;
    stream_edges(136);
    control_hold[0] = 0;

    stream_edges(1500);
    after_issued = issue_total;
    stream_throttled = 0;
    stream_edges(3000);
    after_issued = issue_total - after_issued;

    control_latency_min = saved_latency[0];
    control_latency_max = saved_latency[1];
    l2_delay = 8;
    l2_prompt = 0;
    apb_read(addr_parked(1), parked);

    before_per_kcycle = before_issued * 1000 / 250;
    after_per_kcycle = after_issued * 1000 / 3000;
    $display("stallrate: stream from edge %0d, port 0 credits withheld at edges %0d to %0d", stream_start, hold_edge,
             hold_edge + 135);
    $display("stallrate: req_throttle[1] first high at edge %0d, %0d requests parked", throttle_rise_edge[1], parked);
    $display("stallrate: %0d issues per 1,000 cycles before the stall, %0d from 1,500 cycles after it",
             before_per_kcycle, after_per_kcycle);
    $display("stallrate: req_throttle[1] high in %0d of those 3,000 cycles", stream_throttled);
    $display("FIGURE stall_issue_per_kcycle %0d", after_per_kcycle);
    if (before_per_kcycle < 1990) begin
      fail($sformatf("instance 1 alone issued %0d requests per 1,000 cycles before the stall, below 1,990",
                     before_per_kcycle));
    end
    if (throttle_rise_edge[1] == NEVER || throttle_rise_edge[1] < hold_edge) begin
      fail($sformatf("bench: req_throttle[1] first rose at edge %0d, not during the stall from edge %0d",
                     throttle_rise_edge[1], hold_edge));
    end
    if (after_per_kcycle < 1990) begin
      fail($sformatf("instance 1 issued %0d requests per 1,000 cycles after a stall of issue port 0, below 1,990",
                     after_per_kcycle));
    end
  endtask
