  localparam int MAP_HOLE = 0;
  localparam int MAP_RW = 1;
  localparam int MAP_RO = 2;
  localparam int MAP_RC = 3;

  // cycles of the last access, from the edge that samples its setup phase to the edge that
  // samples apb_pready high, both included
  longint map_setup_edge;
  int map_cycles;

  initial begin
    map_setup_edge = 0;
    map_cycles = -1;
  end

  always @(negedge apb_clk) begin
    #(apb_period_ns / 2.0 - 0.2);
    if (apb_psel === 1'b1 && apb_penable === 1'b0) begin
      map_setup_edge = apb_edge_count + 1;
    end else if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      map_cycles = int'(apb_edge_count + 1 - map_setup_edge) + 1;
    end
  end

  // type of the word at an address, from the register table
  function automatic int map_kind(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (!register_decoded(address)) begin
      return MAP_HOLE;
    end
    if (word == ADDR_CTRL || word == ADDR_REWEIGHT) begin
      return MAP_RW;
    end
    if (word == ADDR_PARITY_ERRORS || word == ADDR_ADDRESS_ERRORS) begin
      return MAP_RC;
    end
    if (word < 12'h100) begin
      return MAP_RO;
    end
    if (word < 12'h300) begin
      return word[3:0] == 4'h8 ? MAP_RO : MAP_RW;
    end
    if (word < 12'h340) begin
      return MAP_RW;
    end
    if (word < 12'h360) begin
      return MAP_RO;
    end
    return word[3:0] == 4'hC ? MAP_RO : MAP_RC;
  endfunction

  // expected of 0 or less: the count is not checked
  task automatic map_expect_cycles(bit write, logic [11:0] address, int expected);
    if (expected > 0 && map_cycles != expected) begin
      fail($sformatf("apb %s of %03h took %0d apb_clk cycles, expected %0d", write ? "write" : "read", address,
                     map_cycles, expected));
    end
  endtask

  // one access with the outcome that the caller expects; an error comes with apb_prdata 0, for a write too
  task automatic map_access(bit write, logic [11:0] address, logic [31:0] data, bit want_error, int want_cycles,
                             output logic [31:0] read_data);
    bit error;
    bit aborted;
    map_cycles = -1;
    apb_access(write, address, data, read_data, error, aborted);
    if (aborted) begin
      fail($sformatf("apb %s of %03h was aborted", write ? "write" : "read", address));
    end
    if (error !== want_error) begin
      fail($sformatf("apb %s of %03h ended with apb_pslverr %0d, expected %0d", write ? "write" : "read", address,
                     error, want_error));
    end
    if (error && read_data !== 32'd0) begin
      fail($sformatf("apb %s of %03h ended with an error and apb_prdata %08h, expected 0", write ? "write" : "read",
                     address, read_data));
    end
    map_expect_cycles(write, address, want_cycles);
  endtask

  // an access to an undecoded word, outside any reset: an error, read data 0, 5 cycles
  task automatic apb_hole_access(bit write, logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    if (register_decoded(address)) begin
      fail($sformatf("bench: %03h is not a hole of the register map", address));
    end
    map_access(write, address, data, 1, 5, value);
  endtask

  // a decoded write through the model: no error, 5 cycles
  task automatic map_write(logic [11:0] address, logic [31:0] data);
    map_cycles = -1;
    apb_write(address, data);
    map_expect_cycles(1, address, 5);
  endtask

  // a decoded read, compared with the model except for WEIGHT and CONFLICTS, which follow the epochs
  task automatic map_check(logic [11:0] address);
    logic [31:0] value;
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    map_cycles = -1;
    if ((word >= 12'h340 && word < 12'h360) || (word >= 12'h400 && word[3:0] == 4'hC)) begin
      apb_read(address, value);
    end else begin
      check_register(address);
    end
    map_expect_cycles(0, address, 5);
  endtask

  // a decoded neighbour of a hole: read, written (RW with a new value, RO with all ones), read again
  task automatic map_neighbour(logic [11:0] address);
    logic [31:0] value;
    map_check(address);
    case (map_kind(address))
      MAP_RW: begin
        void'(model.expected_read(address, value));
        map_write(address, value ^ 32'h3);
        map_check(address);
      end
      MAP_RO: begin
        map_write(address, 32'hFFFF_FFFF);
        map_check(address);
      end
      default: begin
      end
    endcase
  endtask

  // a hole written and read at its word and at a byte offset; then the registers one address bit away
  // (where a decoder that drops or flips a bit would land) and the decoded words just below and above
  task automatic map_hole(logic [11:0] hole, int offset);
    logic [11:0] word;
    logic [11:0] other;
    word = {hole[11:2], 2'b00};
    apb_hole_access(1, word, 32'hFFFF_FFFF);
    apb_hole_access(0, word, 32'd0);
    apb_hole_access(1, word | 12'(offset), 32'h0000_0000);
    apb_hole_access(0, word | 12'(offset), 32'd0);
    for (int b = 2; b < 12; b++) begin
      other = word ^ 12'(1 << b);
      if (register_decoded(other)) begin
        map_check(other);
      end
    end
    if (word != 12'h000 && register_decoded(word - 12'h4)) begin
      map_neighbour(word - 12'h4);
    end
    if (word != 12'hFFC && register_decoded(word + 12'h4)) begin
      map_neighbour(word + 12'h4);
    end
  endtask

  // every register that the model knows, each read without error in 5 cycles
  task automatic map_sweep();
    map_check(ADDR_CTRL);
    map_check(ADDR_PARITY_ERRORS);
    map_check(ADDR_PARITY_TAG);
    map_check(ADDR_ADDRESS_ERRORS);
    map_check(ADDR_REWEIGHT);
    for (int b = 0; b < 32; b++) begin
      map_check(addr_bucket_rate(b));
      map_check(addr_bucket_burst(b));
      map_check(addr_bucket_level(b));
    end
    for (int i = 0; i < 8; i++) begin
      map_check(addr_share(i));
      map_check(addr_weight_base(i));
      map_check(addr_admitted(i));
      map_check(addr_parked(i));
      map_check(addr_issued(i));
    end
  endtask

  // after a core reset: the registers written before it, back at their reset values through the model
  task automatic map_sweep_reset();
    map_check(ADDR_CTRL);
    map_check(ADDR_PARITY_ERRORS);
    map_check(ADDR_ADDRESS_ERRORS);
    map_check(ADDR_REWEIGHT);
    for (int b = 0; b < 32; b += 15) begin
      map_check(addr_bucket_rate(b));
      map_check(addr_bucket_burst(b));
    end
    for (int i = 0; i < 8; i++) begin
      map_check(addr_share(i));
      map_check(addr_weight_base(i));
    end
  endtask

  task automatic test_apb_errors();
    logic [31:0] value;
    logic [71:0] word;
    logic [63:0] command;
    logic [11:0] address;
    logic [11:0] holes [27];
    logic [11:0] more_holes [12];
    logic [11:0] read_only [10];

    // holes of each region: the control page (0x00C, upper words), the gap up to 0x0FC, the fourth word
    // of buckets 0, 1, 15, 16, 17 and 31, the words after WEIGHT, and above the map
    holes = '{12'h00C, 12'h024, 12'h03C, 12'h040, 12'h080, 12'h0FC, 12'h10C, 12'h11C, 12'h1FC, 12'h20C, 12'h21C,
              12'h2FC, 12'h360, 12'h37C, 12'h380, 12'h3FC, 12'h480, 12'h4FC, 12'h500, 12'h600, 12'h700, 12'h7FC,
              12'h800, 12'h900, 12'hB00, 12'hC00, 12'hFFC};
    // the rest of the control page's upper words, and more words of the gaps, each read and written
    more_holes = '{12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h0C0, 12'h18C, 12'h24C, 12'h3C0, 12'h3E0, 12'hA44,
                   12'hE80};
    read_only = '{ADDR_STATUS, ADDR_EPOCH_COUNT, ADDR_PARITY_TAG, ADDR_ISSUE_CREDITS, addr_bucket_level(0),
                  addr_bucket_level(31), addr_weight(0), addr_weight(7), addr_conflicts(0), addr_conflicts(7)};

    // every configuration register away from its reset value and from what a write of all ones or of
    // zeros leaves, written with its reserved bits set: no error, 5 cycles
    map_write(ADDR_CTRL, 32'hFFFF_FFAE);
    map_write(ADDR_REWEIGHT, 32'hFFFF_FFF6);
    for (int b = 0; b < 32; b++) begin
      map_write(addr_bucket_rate(b), 32'hFFFF_0000 | 32'(16'h1000 + 16'(b) * 16'h111));
      map_write(addr_bucket_burst(b), 32'hFFFF_F000 | 32'(12'h100 + 12'(b)));
    end
    for (int i = 0; i < 8; i++) begin
      map_write(addr_share(i), 32'hFFFF_FF00 | 32'(8'h20 + 8'(i)));
      map_write(addr_weight_base(i), 32'hFFFF_FFF0 | 32'(i + 2));
    end
    // writes to read-only registers: no error, 5 cycles, no effect
    foreach (read_only[k]) begin
      map_write(read_only[k], 32'hFFFF_FFFF);
    end
    // the byte offset is ignored: 0x003 reaches CTRL
    map_write(12'h003, 32'h0000_00B1);
    map_check(12'h001);
    map_write(12'h002, 32'h0000_00A0);
    map_check(ADDR_CTRL);

    // counters away from zero: requests of every instance, an address error, and a parity error whose tag
    // has bits 21:20 set, so that PARITY_TAG reads them (no other register shows read data bits 20 to 30
    // within a run)
    map_write(ADDR_PARITY_ERRORS, 32'd0);
    for (int i = 0; i < 8; i++) begin
      send(i % 2, queue_word(i, i % 4, i % 4, i / 4, i, 5 + i, 4'b0011, 0));
    end
    word = queue_word(3, 1, 2, 0, 9, 7, 4'b0001, 0);
    command = word[63:0];
    command[63:62] = 2'b11;
    word = with_parity(command);
    send(0, {~word[71], word[70:0]});
    word = queue_word(6, 2, 1, 1, 9, 7, 4'b0001, 1);
    command = word[63:0];
    command[30] = 1'b1;
    send(1, with_parity(command));
    wait_issued(500);
    map_check(ADDR_PARITY_TAG);

    // each hole with its neighbours, without traffic
    foreach (holes[k]) begin
      map_hole(holes[k], 1 + k % 3);
    end
    foreach (more_holes[k]) begin
      apb_hole_access(1, more_holes[k], 32'hFFFF_FFFF);
      apb_hole_access(0, more_holes[k] | 12'(1 + k % 3), 32'd0);
    end

    // after an apb reset, an access whose setup phase is sampled at edge k of 1 to 5 takes 10 - k cycles,
    // one that starts later the normal 5, whether its word is decoded or not
    for (int k = 1; k <= 8; k++) begin
      bit decoded;
      int edge_number;
      decoded = k > 6;
      edge_number = decoded ? 2 * k - 13 : k;
      address = decoded ? ADDR_CTRL : holes[(5 * k) % $size(holes)] | 12'(k % 4);
      apb_reset_pulse();
      repeat (edge_number - 1) @(posedge apb_clk);
      #(1.0);
      map_access(k % 2, address, decoded ? 32'h0000_00A0 : random32(), !decoded,
                  edge_number <= 5 ? 10 - edge_number : 5, value);
      if (map_setup_edge - apb_rise_edge != longint'(edge_number)) begin
        fail($sformatf("bench: setup phase at edge %0d after the apb reset, meant %0d", map_setup_edge - apb_rise_edge,
                       edge_number));
      end
      if (decoded && k % 2 == 0 && value != 32'h0000_00A0) begin
        fail($sformatf("CTRL read %08h after an apb reset", value));
      end
    end

    // the holes again while requests flow: the traffic is checked as always, and the counters after it
    gen_mode = GEN_RANDOM;
    gen_swap_percent = 20;
    wait_edges(50);
    foreach (holes[k]) begin
      apb_hole_access(1, holes[k] | 12'(k % 4), random32());
      apb_hole_access(0, holes[k] | 12'((k + 2) % 4), 32'd0);
    end
    gen_mode = GEN_OFF;
    drain(3000);
    check_statistics();
    map_sweep();

    // an access set up before the apb side sees core_ready fall, and one to a hole, end with an error and
    // read data 0; while the core is in reset every access ends with an error in 2 cycles; none changes
    // anything
    for (int k = 0; k < 2; k++) begin
      fork
        core_reset_pulse(300.0);
        begin
          wait (rst_n === 1'b0);
          map_access(k == 0, k == 0 ? addr_share(5) : 12'h10E, 32'h0000_0055, 1, 0, value);
        end
      join
      wait_core_ready();
    end
    fork
      core_reset_pulse(300.0);
      begin
        wait (rst_n === 1'b0);
        repeat (4) @(posedge apb_clk);
        map_access(1, 12'h00C, 32'hFFFF_FFFF, 1, 2, value);
        map_access(0, 12'h10D, 32'd0, 1, 2, value);
        map_access(1, addr_share(4), 32'h0000_0077, 1, 2, value);
        map_access(0, ADDR_CTRL, 32'd0, 1, 2, value);
        map_access(1, 12'h482, 32'hFFFF_FFFF, 1, 2, value);
        if (rst_n !== 1'b0) begin
          fail("bench: the core reset ended before its apb accesses");
        end
      end
    join
    wait_core_ready();
    map_sweep_reset();
    apb_hole_access(1, 12'h10C, 32'hFFFF_FFFF);
    apb_hole_access(0, 12'h360, 32'd0);
    map_check(ADDR_CTRL);
  endtask
