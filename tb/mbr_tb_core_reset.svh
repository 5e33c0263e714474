  localparam int RESET_KIND_RW_READ = 0;
  localparam int RESET_KIND_RW_WRITE = 1;
  localparam int RESET_KIND_RO_READ = 2;
  localparam int RESET_KIND_RC_READ = 3;
  localparam int RESET_KIND_HOLE = 4;
  localparam int RESET_KINDS = 5;
  localparam int RESET_PLACES = 8;
  localparam int RESET_ROUNDS = 2;

  // rising edges of clk, the latest 128, and of apb_clk by edge number, the latest 16
  real clk_rise_ns [128];
  int clk_rises;
  real apb_rise_ns [16];
  real fall_clk_edges [$];

  // cases of each access kind that the rule gives an error or the core's answer
  int reset_hits [RESET_KINDS][2];
  int reset_cases;
  int reset_either;
  int reset_error_cycles_min;
  int reset_error_cycles_max;
  real reset_phase_min [RESET_ROUNDS];
  real reset_phase_max [RESET_ROUNDS];

  initial begin
    clk_rises = 0;
  end

  always @(posedge clk) begin
    clk_rise_ns[clk_rises % 128] = $realtime;
    clk_rises = clk_rises + 1;
  end

  always @(posedge apb_clk) begin
    apb_rise_ns[(apb_edge_count + 1) % 16] = $realtime;
  end

  function automatic real last_clk_rise();
    return clk_rise_ns[(clk_rises - 1) % 128];
  endfunction

  // a quarter clk period after a rising edge of clk, at or after target
  function automatic real clk_quarter_after(real target);
    real last;
    real at;
    last = last_clk_rise();
    at = last + $floor((target - last) / clk_period_ns) * clk_period_ns + 0.25 * clk_period_ns;
    if (at < target) begin
      at += clk_period_ns;
    end
    return at;
  endfunction

  // the last rising edge of clk before limit, from the clock's period
  function automatic real clk_rise_before(real limit);
    real last;
    last = last_clk_rise();
    return last + ($ceil((limit - last) / clk_period_ns) - 1.0) * clk_period_ns;
  endfunction

  function automatic void collect_clk_edges(real fall_ns);
    fall_clk_edges.delete();
    for (int n = clk_rises - 128; n < clk_rises; n++) begin
      if (n >= 0 && clk_rise_ns[n % 128] > fall_ns) begin
        fall_clk_edges.push_back(clk_rise_ns[n % 128]);
      end
    end
  endfunction

  function automatic string reset_kind_name(int kind);
    case (kind)
      RESET_KIND_RW_READ: return "RW read";
      RESET_KIND_RW_WRITE: return "RW write";
      RESET_KIND_RO_READ: return "RO read";
      RESET_KIND_RC_READ: return "RC read";
      default: return "undecoded";
    endcase
  endfunction

  // rst_n falls at a place of the access whose setup phase is being driven: place 0 in cycle 1, places 1 to 4 in
  // cycle 2 (early, then with two, one and no clk edges left before edge 2), places 5 to 7 in cycles 3 to 5
  task automatic core_reset_at_place(int place, int round, output real fall_ns, output longint fall_edge);
    real edge_one;
    real edge_two;
    real last_before;
    real target;
    @(posedge apb_psel);
    if (place == 0) begin
      edge_one = $realtime + apb_period_ns / 2.0;
      target = clk_quarter_after(edge_one - (round % 2 == 0 ? 4.0 : 1.4));
    end else begin
      @(posedge apb_clk);
      edge_one = $realtime;
      edge_two = edge_one + apb_period_ns;
      last_before = clk_rise_before(edge_two);
      case (place)
        1: target = clk_quarter_after(edge_one + 0.6);
        2: target = last_before - 1.75 * clk_period_ns;
        3: begin
          target = last_before - 0.25 * clk_period_ns;
          if (target < edge_two - clk_period_ns + 0.1) begin
            target = (edge_two - clk_period_ns + last_before) / 2.0;
          end
        end
        4: target = last_before + ((edge_two - last_before) / 2.0 < 0.25 * clk_period_ns ?
                                   (edge_two - last_before) / 2.0 : 0.25 * clk_period_ns);
        default: begin
          repeat (place - 4) @(posedge apb_clk);
          target = clk_quarter_after($realtime + (round % 2 == 0 ? 2.0 : 6.5));
        end
      endcase
      // where the second clk edge after the fall would come with edge 2, the fall moves early into cycle 2
      if ((place == 2 || place == 4) && edge_two - last_before < 0.25 ||
          place == 3 && last_before + clk_period_ns - edge_two < 0.25) begin
        target = clk_quarter_after(edge_one + 3.0);
      end
    end
    #(target - $realtime);
    fall_ns = $realtime;
    fall_edge = edge_count;
    core_reset_fall();
  endtask

  // release after the minimum length, placed so that the next access has its setup phase sampled at the
  // setup_edge-th apb_clk edge after rst_n rises; that access ends with an error in 2 cycles and changes nothing
  task automatic core_reset_end(real fall_ns, longint fall_edge, int setup_edge, bit write);
    real earliest;
    real target;
    longint rise_edge;
    logic [31:0] value;
    while ($realtime < fall_ns + 40.0 || edge_count < fall_edge + 8) begin
      #(0.1);
    end
    earliest = $realtime;
    target = apb_rise_ns[apb_edge_count % 16] + (setup_edge == 1 ? 3.0 : 7.5);
    while (target < earliest) begin
      target += apb_period_ns;
    end
    target = clk_quarter_after(target);
    #(target - $realtime);
    core_reset_release();
    rise_edge = apb_edge_count;
    map_access(write, write ? addr_share(3) : ADDR_CTRL, 32'h0000_00EE, 1, 2, value);
    if (map_setup_edge - rise_edge != longint'(setup_edge)) begin
      fail($sformatf("bench: setup phase at edge %0d after rst_n rose, meant %0d", map_setup_edge - rise_edge,
                     setup_edge));
    end
  endtask

  task automatic core_reset_case(int kind, int place, int round);
    logic [11:0] holes [5];
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] answer;
    logic [31:0] value;
    bit write;
    bit error;
    bit aborted;
    bit decoded;
    real fall_ns;
    real request_ns;
    real next_ns;
    real phase;
    longint fall_edge;
    int result;
    int cycles;
    int edges_left;
    int number;

    holes = '{12'h00C, 12'h364, 12'h11C, 12'h480, 12'hFFC};
    number = reset_cases;
    reset_cases++;
    write = 0;
    data = 32'd0;

    // the register away from zero and from its reset value
    case (kind)
      RESET_KIND_RW_READ: begin
        address = addr_share(3);
        apb_write(address, 32'h40 + 32'(number % 64));
      end
      RESET_KIND_RW_WRITE: begin
        address = addr_weight_base(5);
        apb_write(address, 32'h9 + 32'(number % 6));
        write = 1;
        data = 32'h0000_0003;
      end
      RESET_KIND_RO_READ: begin
        address = addr_bucket_level(9);
        apb_write(addr_bucket_burst(9), 32'h0A0 + 32'(number % 32));
      end
      RESET_KIND_RC_READ: begin
        address = addr_issued(2);
        for (int k = 0; k <= number % 3; k++) begin
          send(k % 2, queue_word(2, k % 4, k % 4, k % 2, k, 7 + k, 4'b0001, 0));
        end
        wait_issued(2000);
      end
      default: begin
        address = holes[number % 5] | 12'(number % 4);
        write = number % 2 == 1;
        data = random32();
      end
    endcase
    decoded = register_decoded(address);
    answer = 32'd0;
    if (decoded) begin
      map_check(address);
      if (!model.expected_read(address, answer) || answer == 32'd0) begin
        fail($sformatf("bench: %03h reads %08h before the core reset, or the model does not know it", address,
                       answer));
      end
    end

    // the access, and rst_n falling during it
    map_cycles = -1;
    fork
      apb_access(write, address, data, value, error, aborted);
      core_reset_at_place(place, round, fall_ns, fall_edge);
    join
    cycles = map_cycles;
    if (aborted) begin
      fail($sformatf("apb access to %03h was aborted", address));
    end

    // the result from the times of the edges around the fall
    request_ns = apb_rise_ns[map_setup_edge % 16];
    next_ns = apb_rise_ns[(map_setup_edge + 1) % 16];
    collect_clk_edges(fall_ns);
    result = core_reset_result(fall_ns, request_ns, next_ns, fall_clk_edges);
    edges_left = 0;
    foreach (fall_clk_edges[k]) begin
      if (fall_clk_edges[k] <= next_ns) begin
        edges_left++;
      end
    end
    phase = request_ns - clk_rise_before(request_ns);
    if (phase < reset_phase_min[round]) begin
      reset_phase_min[round] = phase;
    end
    if (phase > reset_phase_max[round]) begin
      reset_phase_max[round] = phase;
    end
    $display("core reset case %0d: %s of %03h, edge 1 %0.3f ns after a clk edge, fall %0.3f ns after edge 1 (cycle %0d), %0d clk edges to edge 2, %s; pslverr %0d, prdata %08h, %0d cycles",
             number, reset_kind_name(kind), address, phase, fall_ns - request_ns,
             fall_ns < request_ns ? 1 : fall_ns < next_ns ? 2 : 3 + int'($floor((fall_ns - next_ns) / apb_period_ns)),
             edges_left, result == CORE_RESET_ERROR ? "error" : result == CORE_RESET_ANSWERED ? "answered" : "either",
             error, value, cycles);

    if (result == CORE_RESET_EITHER) begin
      reset_either++;
      if (!(error === 1'b1 && value === 32'd0) && !(error === !decoded && value === (decoded ? answer : 32'd0))) begin
        fail($sformatf("%s of %03h through a core reset: pslverr %0d, prdata %08h, neither result", reset_kind_name(kind),
                       address, error, value));
      end
    end else begin
      reset_hits[kind][result]++;
      if (result == CORE_RESET_ERROR || !decoded) begin
        if (error !== 1'b1 || value !== 32'd0) begin
          fail($sformatf("%s of %03h, rst_n fell %0.3f ns after edge 1: pslverr %0d, prdata %08h, expected an error and 0",
                         reset_kind_name(kind), address, fall_ns - request_ns, error, value));
        end
        if (result == CORE_RESET_ERROR) begin
          if (cycles < reset_error_cycles_min) begin
            reset_error_cycles_min = cycles;
          end
          if (cycles > reset_error_cycles_max) begin
            reset_error_cycles_max = cycles;
          end
        end
      end else if (error !== 1'b0 || value !== answer) begin
        fail($sformatf("%s of %03h, rst_n fell %0.3f ns after edge 1: pslverr %0d, prdata %08h, expected the answer %08h",
                       reset_kind_name(kind), address, fall_ns - request_ns, error, value, answer));
      end
      if (result == CORE_RESET_ANSWERED && cycles != 5) begin
        fail($sformatf("%s of %03h answered through a core reset in %0d cycles, expected 5", reset_kind_name(kind),
                       address, cycles));
      end
    end

    // first access after the release, then normal accesses find every register at its reset value
    core_reset_end(fall_ns, fall_edge, 1 + number % 2, number % 3 == 0);
    wait_core_ready();
    if (decoded) begin
      map_check(address);
    end
    map_check(addr_share(3));
    case (kind)
      RESET_KIND_RO_READ: map_check(addr_bucket_burst(9));
      RESET_KIND_RC_READ: map_check(addr_admitted(2));
      default: map_check(ADDR_CTRL);
    endcase
  endtask

  task automatic test_core_reset();
    reset_cases = 0;
    reset_either = 0;
    reset_error_cycles_min = 1000;
    reset_error_cycles_max = 0;
    for (int kind = 0; kind < RESET_KINDS; kind++) begin
      reset_hits[kind][0] = 0;
      reset_hits[kind][1] = 0;
    end

    for (int round = 0; round < RESET_ROUNDS; round++) begin
      reset_phase_min[round] = clk_period_ns;
      reset_phase_max[round] = 0.0;
      // clk moves against apb_clk by part of its period between rounds
      if (round > 0) begin
        apb_lag_ns = 0.45 * clk_period_ns;
        while (apb_lag_ns > 0.0) begin
          @(posedge apb_clk);
        end
      end
      for (int place = 0; place < RESET_PLACES; place++) begin
        for (int kind = 0; kind < RESET_KINDS; kind++) begin
          core_reset_case(kind, place, round);
        end
      end
    end

    for (int round = 0; round < RESET_ROUNDS; round++) begin
      $display("core reset round %0d: edge 1 from %0.3f to %0.3f ns after a clk edge", round, reset_phase_min[round],
               reset_phase_max[round]);
    end
    for (int kind = 0; kind < RESET_KINDS; kind++) begin
      $display("core reset cases, %s: %0d error, %0d answered", reset_kind_name(kind), reset_hits[kind][0],
               reset_hits[kind][1]);
    end
    $display("core reset cases: %0d in all, %0d either way, errors in %0d to %0d cycles", reset_cases, reset_either,
             reset_error_cycles_min, reset_error_cycles_max);
    for (int kind = 0; kind < RESET_KINDS; kind++) begin
      if (kind != RESET_KIND_HOLE && (reset_hits[kind][0] == 0 || reset_hits[kind][1] == 0)) begin
        fail($sformatf("bench: no %s case with %s", reset_kind_name(kind), reset_hits[kind][0] == 0 ? "an error" :
                       "the core's answer"));
      end
    end
    map_sweep_reset();
  endtask
