  // accesses driven with no idle cycle between them
  bit chain_write [$];
  logic [11:0] chain_address [$];
  logic [31:0] chain_data [$];
  int chain_counts [2];

  function automatic void chain_add(bit write, logic [11:0] address, logic [31:0] data);
    chain_write.push_back(write);
    chain_address.push_back(address);
    chain_data.push_back(data);
  endfunction

  // the first access follows an idle cycle and takes 5 cycles. Every later one has its setup phase sampled at the
  // edge after the one that samples the previous apb_pready, and takes 6.
  task automatic chain_run();
    logic [31:0] value;
    logic [31:0] expected;
    bit error;
    int cycles;
    int want;
    longint setup_edge;
    longint ready_edge;
    while (apb_busy) begin
      @(negedge apb_clk);
    end
    apb_busy = 1;
    @(negedge apb_clk);
    ready_edge = -10;
    foreach (chain_address[k]) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = chain_write[k];
      apb_paddr = chain_address[k];
      apb_pwdata = chain_data[k];
      setup_edge = apb_edge_count + 1;
      want = setup_edge == ready_edge + 1 ? 6 : 5;
      map_cycles = -1;
      cycles = 1;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      forever begin
        cycles++;
        #(apb_period_ns / 2.0 - 0.2);
        if (apb_pready === 1'b1) begin
          break;
        end
        if (cycles > 300) begin
          fail($sformatf("apb access to %03h never completed", chain_address[k]));
        end
        @(negedge apb_clk);
      end
      value = apb_prdata;
      error = apb_pslverr;
      ready_edge = apb_edge_count + 1;
      @(negedge apb_clk);

      if (cycles != want || map_cycles != want) begin
        fail($sformatf("apb %s of %03h, %s, took %0d apb_clk cycles, expected %0d", chain_write[k] ? "write" : "read",
                       chain_address[k], want == 6 ? "right after the previous access" : "after an idle cycle",
                       cycles, want));
      end
      if (error !== 1'b0) begin
        fail($sformatf("apb %s of %03h ended with apb_pslverr %b", chain_write[k] ? "write" : "read", chain_address[k],
                       error));
      end
      if (chain_write[k]) begin
        model.write_register(chain_address[k], chain_data[k]);
      end else if (!model.expected_read(chain_address[k], expected)) begin
        fail($sformatf("bench: the model does not know %03h", chain_address[k]));
      end else if (value !== expected) begin
        fail($sformatf("register %03h read %08h, model expects %08h (%0d cycles)", chain_address[k], value, expected,
                       cycles));
      end
      chain_counts[want - 5]++;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(random_below(2));
    apb_paddr = 12'(random32());
    apb_pwdata = random32();
    apb_busy = 0;
    chain_write.delete();
    chain_address.delete();
    chain_data.delete();
  endtask

  task automatic test_back_to_back();
    logic [11:0] registers [6];
    int length;
    chain_counts[0] = 0;
    chain_counts[1] = 0;

    // a write read back at once, through each kind of decoded register
    chain_add(1, addr_share(1), 32'h0000_0021);
    chain_add(0, addr_share(1), 32'd0);
    chain_add(1, addr_weight_base(2), 32'hFFFF_FFF5);
    chain_add(1, ADDR_REWEIGHT, 32'h0000_0009);
    chain_add(0, addr_weight_base(2), 32'd0);
    chain_add(0, ADDR_REWEIGHT, 32'd0);
    chain_add(0, ADDR_CTRL, 32'd0);
    chain_add(1, addr_bucket_burst(7), 32'h0000_0123);
    chain_add(0, addr_bucket_burst(7), 32'd0);
    chain_add(0, addr_bucket_level(7), 32'd0);
    chain_add(0, addr_issued(4), 32'd0);
    chain_add(0, ADDR_PARITY_ERRORS, 32'd0);
    chain_run();

    // chains of random length and content, one idle cycle apart
    registers = '{addr_share(6), addr_weight_base(0), ADDR_REWEIGHT, addr_bucket_burst(20), addr_share(0),
                  addr_weight_base(7)};
    for (int round = 0; round < 6; round++) begin
      length = 2 + random_below(5);
      for (int k = 0; k < length; k++) begin
        logic [11:0] address;
        address = registers[random_below(6)];
        if (chance(50)) begin
          chain_add(1, address, random32() & 32'h0000_0FFF | 32'h0000_0004);
        end else begin
          chain_add(0, address, 32'd0);
        end
      end
      chain_run();
    end
    $display("back-to-back accesses: %0d after an idle cycle in 5 cycles, %0d chained in 6", chain_counts[0],
             chain_counts[1]);
    if (chain_counts[0] == 0 || chain_counts[1] == 0) begin
      fail("bench: back-to-back test ran no access of one kind");
    end
  endtask
