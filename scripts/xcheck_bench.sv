`timescale 1ns/1ps

// Four-state run of hoiho_dfe from unknown registers: control outputs stay known once both resets act
module xcheck_bench;

  localparam int TILES = 8;
  localparam int TRAFFIC_BEATS = 700;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  wire smp_ready;
  logic [255:0] smp_data = '0;
  wire dec_valid;
  logic dec_ready = 1'b0;
  wire [31:0] dec_data;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [15:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  hoiho_dfe dut (.*);

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // tile outputs, by instance name
  wire [TILES-1:0] tile_blk_free = {dut.u_tile7.blk_free, dut.u_tile6.blk_free, dut.u_tile5.blk_free,
                                    dut.u_tile4.blk_free, dut.u_tile3.blk_free, dut.u_tile2.blk_free,
                                    dut.u_tile1.blk_free, dut.u_tile0.blk_free};
  wire [TILES-1:0] tile_dec_valid = {dut.u_tile7.dec_valid, dut.u_tile6.dec_valid, dut.u_tile5.dec_valid,
                                     dut.u_tile4.dec_valid, dut.u_tile3.dec_valid, dut.u_tile2.dec_valid,
                                     dut.u_tile1.dec_valid, dut.u_tile0.dec_valid};

  // checks, from the time both resets have acted
  bit checking = 1'b0;
  int unknown_count = 0;
  int checked_cycles = 0;
  int delivered = 0;
  int accepted = 0;
  int acks = 0;
  logic [TILES-1:0] tile_freed = '0;
  logic [TILES-1:0] tile_decided = '0;

  task automatic report_unknown(string name, string value);
    unknown_count++;
    if (unknown_count <= 20) $error("unknown %s = %s at %0t ps", name, value, $time);
  endtask

  always @(posedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(smp_ready)) report_unknown("smp_ready", $sformatf("%b", smp_ready));
      if ($isunknown(dec_valid)) report_unknown("dec_valid", $sformatf("%b", dec_valid));
      if ($isunknown(tile_blk_free)) report_unknown("tile blk_free", $sformatf("%b", tile_blk_free));
      if ($isunknown(tile_dec_valid)) report_unknown("tile dec_valid", $sformatf("%b", tile_dec_valid));
      if (smp_valid === 1'b1 && smp_ready === 1'b1) accepted++;
      if (dec_valid === 1'b1 && dec_ready === 1'b1) delivered++;
      tile_freed |= tile_blk_free;
      tile_decided |= tile_dec_valid;
    end
  end

  always @(posedge cfg_clk) begin
    if (checking) begin
      if ($isunknown(cfg_ack)) report_unknown("cfg_ack", $sformatf("%b", cfg_ack));
    end
  end

  // register access, four-phase on cfg_clk
  task automatic cfg_access(bit write, logic [7:0] address, logic [15:0] data);
    int waited;
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 400);
    if (cfg_ack !== 1'b1) $error("no cfg_ack for address %02h", address);
    else acks++;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 50);
  endtask

  task automatic program_set();
    for (int address = 0; address < 64; address++) begin
      cfg_access(1'b1, 8'(address), 16'($urandom_range(0, 127)));
    end
    for (int threshold = 0; threshold < 16; threshold++) begin
      cfg_access(1'b1, 8'(8'h40 + threshold), 16'($urandom_range(0, 4095)));
    end
    cfg_access(1'b1, 8'h50, 16'h0000);
    cfg_access(1'b0, 8'h51, 16'h0000);
  endtask

  // samples at random gaps, decisions taken with random stalls
  task automatic traffic(int beats);
    int target = accepted + beats;
    int cycles = 0;
    while (accepted < target && cycles < 20 * beats) begin
      @(negedge clk);
      cycles++;
      smp_valid = $urandom_range(0, 99) < 90;
      for (int word = 0; word < 8; word++) smp_data[32 * word +: 32] = $urandom;
      dec_ready = $urandom_range(0, 99) < 85;
    end
    smp_valid = 1'b0;
  endtask

  task automatic drain(int cycles);
    dec_ready = 1'b1;
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    // Both resets are held for some cycles of their own clocks before the
    // checks begin, since each passes a two-flop synchronizer.
    repeat (12) @(posedge cfg_clk);
    checking = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    program_set();
    traffic(TRAFFIC_BEATS / 2);

    // each reset alone in mid-traffic
    fork
      traffic(TRAFFIC_BEATS / 2);
      begin
        repeat (150) @(negedge clk);
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (60) @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        repeat (4) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    program_set();
    traffic(TRAFFIC_BEATS);
    drain(800);

    $display("xcheck: %0d core cycles checked, %0d beats accepted, %0d delivered, %0d register accesses, tiles freed %b, tiles decided %b",
             checked_cycles, accepted, delivered, acks, tile_freed, tile_decided);
    if (unknown_count > 0) begin
      $error("%0d unknown control outputs", unknown_count);
      $display("XCHECK FAIL: %0d unknown control outputs", unknown_count);
    end else if (accepted < 2 * TRAFFIC_BEATS || delivered < TRAFFIC_BEATS || tile_freed !== '1 || tile_decided !== '1) begin
      $error("the run did not exercise every tile and the output");
      $display("XCHECK FAIL: too little traffic");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
