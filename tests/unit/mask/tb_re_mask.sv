// RE mask unit testbench

`timescale 1ns / 1ps

module tb_re_mask;
  import fallow_pkg::*;
  localparam int MAX_CASES = 4096;
  localparam int MAX_OPS   = 262144;
  localparam int BANK_WORDS = 29;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // Read the vectors
  logic [255:0]  fields   [MAX_CASES];
  logic [47:0]   ops      [MAX_OPS];
  logic [1271:0] expected [MAX_CASES];
  int            cases, op_total;

  initial begin
    int fd;
    fd = $fopen("cases.txt", "r");
    if (fd == 0) $fatal(1, "cases.txt not found");
    if ($fscanf(fd, "%d %d", cases, op_total) != 2 || cases > MAX_CASES || op_total > MAX_OPS)
      $fatal(1, "cases.txt is unreadable");
    $fclose(fd);
    $readmemh("fields.hex", fields, 0, cases - 1);
    if (op_total > 0) $readmemh("ops.hex", ops, 0, op_total - 1);
    $readmemh("masks.hex", expected, 0, cases - 1);
  end

  logic        start, step;
  logic [3:0]  symbol;
  slot_ctx_t   ctx;
  logic [2:0]  dc_mod6;
  logic        fill_we;
  logic [5:0]  fill_addr;
  logic [31:0] fill_data;
  logic        out_valid, out_alloc, out_last;
  logic [11:0] out_mask;

  re_mask dut (
    .clk, .rst, .start, .stop(1'b0), .symbol, .ctx, .dc_mod6, .step, .fill_we, .fill_addr, .fill_data,
    .out_valid, .out_alloc, .out_mask, .out_last
  );

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Apply one case's fields
  task automatic apply(input logic [255:0] f);
    ctx           = '0;
    ctx.prb       = f[105:0];
    ctx.dmrs      = f[119:106];
    ctx.cdm2      = f[120];
    ctx.mbsfn     = f[121];
    ctx.crs_ports = f[124:122];
    ctx.vshift    = f[127:125];
    ctx.lte_rbs   = f[134:128];
    ctx.lte_dc    = f[146:135];
    ctx.reserve   = f[158:147];
    ctx.bank      = f[159];
    ctx.has_data  = 1'b1;
    symbol        = f[163:160];
    dc_mod6       = f[166:164];
  endtask

  // Scramble everything the unit must have registered at start
  task automatic scramble_context();
    ctx     = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
               $urandom, $urandom};
    symbol  = 4'($urandom);
    dc_mod6 = 3'($urandom);
  endtask

  // Drive the fill bus one cycle at a time from the queued operations
  // Idle cycles carry random address and data with the write enable low.
  int op_index = 0;
  int op_end   = 0;
  int idle     = 0;
  int last_op_cycle = -100;

  task automatic tick();
    @(negedge clk);
    fill_we   = 1'b0;
    fill_addr = 6'($urandom);
    fill_data = $urandom;
    if (op_index < op_end) begin
      if (idle < int'(ops[op_index][47:40])) begin
        idle++;
      end else begin
        fill_we       = 1'b1;
        fill_addr     = ops[op_index][37:32];
        fill_data     = ops[op_index][31:0];
        last_op_cycle = cycle + 1;
        op_index++;
        idle = 0;
      end
    end
  endtask

  // Check each bus word against the write one cycle later
  int   errors = 0;
  logic bus_we = 1'b0;
  logic [5:0] bus_addr;

  always @(posedge clk) begin
    if (cycle > 2 &&
        (dut.mem_write !== bus_we || (bus_we && dut.mem_write_addr !== bus_addr))) begin
      if (errors < 10)
        $display("ERROR: cycle %0d: memory write %b at %0d, bus word of the cycle before %b at %0d",
                 cycle, dut.mem_write, dut.mem_write_addr, bus_we, bus_addr);
      errors++;
    end
    bus_we   <= fill_we;
    bus_addr <= fill_addr;
  end

  // Check the outputs of the current case
  int         current = -1;
  int         received;
  logic       check_on = 1'b0;
  logic       scan_bank;
  logic [1:0] stall;
  logic       step_1, step_2;

  always @(posedge clk) begin
    if (check_on && received < MAX_PRB && dut.mem_read &&
        (dut.mem_read_addr[5] != scan_bank || dut.mem_read_addr[4:0] >= 5'(BANK_WORDS))) begin
      if (errors < 10)
        $display("ERROR: case %0d: read of word %0d of bank %0d in a scan of bank %0d", current,
                 dut.mem_read_addr[4:0], dut.mem_read_addr[5], scan_bank);
      errors++;
    end
    if (check_on && received > 0 && received < MAX_PRB && out_valid != step_2) begin
      if (errors < 10)
        $display("ERROR: case %0d PRB %0d: output valid %b two cycles after step %b", current,
                 received, out_valid, step_2);
      errors++;
    end
    if (check_on && out_valid) begin
      logic [105:0] prb;
      logic [11:0]  want;
      prb  = fields[current][105:0];
      want = expected[current][12*received +: 12];
      if (received >= MAX_PRB) begin
        $display("ERROR: case %0d: output beyond PRB 105", current);
        errors++;
      end else if (out_alloc != prb[received] || out_mask != want ||
                   out_last != (received == MAX_PRB - 1)) begin
        if (errors < 10)
          $display("ERROR: case %0d PRB %0d: alloc %b mask %03x last %b, expected %b %03x %b",
                   current, received, out_alloc, out_mask, out_last, prb[received], want,
                   received == MAX_PRB - 1);
        errors++;
      end
      received++;
    end
    step_2 <= step_1;
    step_1 <= step;
  end

  // Step at random, in single cycles or in bursts
  int burst = 0;

  always @(negedge clk)
    case (stall)
      2'd0: step = 1'b1;
      2'd1: step = ($urandom % 4) != 0;
      2'd2: step = ($urandom % 4) == 0;
      default:
        if (burst > 0) begin
          step = 1'b0;
          burst--;
        end else if ($urandom % 8 == 0) begin
          step  = 1'b0;
          burst = $urandom % 24;
        end else begin
          step = 1'b1;
        end
    endcase

  initial begin
    int timeout;
    int start_cycle, first_output;
    int latency_min, latency_max;
    latency_min = 1000;
    latency_max = 0;
    start     = 1'b0;
    stall     = 2'd0;
    fill_we   = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    ctx       = '0;
    symbol    = '0;
    dc_mod6   = '0;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    $display("re_mask unit test: %0d cases, %0d fill writes", cases, op_total);

    for (int c = 0; c < cases; c++) begin
      logic [255:0] f;
      int           decoy, decoy_cycles, start_gap, rst_cycle, errors_before;
      logic         fill_in_reset;
      f             = fields[c];
      errors_before = errors;
      decoy         = int'(f[170:169]);
      decoy_cycles  = int'(f[178:171]);
      start_gap     = int'(f[183:179]);
      fill_in_reset = f[184];

      // Fill the banks, under reset in some cases
      tick();
      stall = f[168:167];
      if (fill_in_reset) rst = 1'b1;
      op_end = int'(f[204:185]) + int'(f[214:205]);
      while (op_index < op_end) tick();

      // Start a scan of another context first and abandon it by a new start or a reset, so the
      // real start can also fall into the load
      rst_cycle = 0;
      if (decoy != 0) begin
        tick();
        check_on = 1'b0;
        apply(fields[(c + 1) % cases]);
        start = 1'b1;
        tick();
        start = 1'b0;
        scramble_context();
        if (decoy == 2) begin
          repeat (decoy_cycles % 16) tick();
          rst = 1'b1;
          rst_cycle = cycle + 1;
        end else begin
          repeat (decoy_cycles - 1) tick();
        end
      end

      // Start no earlier than two cycles after the last bus word, and leave reset with the start
      while (cycle + 1 < last_op_cycle + 2 + start_gap || cycle + 1 <= rst_cycle) tick();
      rst = 1'b0;
      apply(f);
      start       = 1'b1;
      start_cycle = cycle + 1;
      check_on    = 1'b0;
      tick();
      start     = 1'b0;
      current   = c;
      received  = 0;
      scan_bank = f[159];
      check_on  = 1'b1;
      op_end    = op_end + int'(f[224:215]);
      scramble_context();

      // Run the scan while the other bank is written
      timeout = 0;
      first_output = 0;
      while (received < MAX_PRB && timeout < 4000) begin
        tick();
        if (received > 0 && first_output == 0) first_output = cycle;
        timeout++;
      end
      if (stall == 2'd0 && first_output != 0) begin
        if (first_output - start_cycle < latency_min) latency_min = first_output - start_cycle;
        if (first_output - start_cycle > latency_max) latency_max = first_output - start_cycle;
      end
      repeat (3) tick();
      if (received != MAX_PRB) begin
        $display("ERROR: case %0d: %0d outputs, expected %0d", c, received, MAX_PRB);
        errors++;
      end
      if (errors != errors_before)
        $display("case %0d failed, %0d errors", c, errors - errors_before);
      if (c % 100 == 99) $display("- %0d cases run, %0d errors", c + 1, errors);
    end

    while (op_index < op_end) tick();
    $display("cycles from start to the first output without stalls: %0d to %0d", latency_min,
             latency_max);
    if (errors == 0) $display("PASS: %0d cases", cases);
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
