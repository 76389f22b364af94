// RE mask unit testbench

`timescale 1ns / 1ps

module tb_re_mask;
  import fallow_pkg::*;
  localparam int MAX_CASES = 4096;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // Read the vectors
  logic [191:0]  fields   [MAX_CASES];
  logic [1631:0] banks    [MAX_CASES];
  logic [1271:0] expected [MAX_CASES];
  int            cases;

  initial begin
    int fd;
    fd = $fopen("cases.txt", "r");
    if (fd == 0) $fatal(1, "cases.txt not found");
    if ($fscanf(fd, "%d", cases) != 1 || cases > MAX_CASES) $fatal(1, "cases.txt is unreadable");
    $fclose(fd);
    $readmemh("fields.hex", fields, 0, cases - 1);
    $readmemh("patterns.hex", banks, 0, cases - 1);
    $readmemh("masks.hex", expected, 0, cases - 1);
  end

  logic               start, step;
  logic [3:0]         symbol;
  slot_ctx_t          ctx;
  pattern_bank_t [1:0] patterns;
  logic [2:0]         dc_mod6;
  logic               out_valid, out_alloc, out_last;
  logic [11:0]        out_mask;

  re_mask dut (
    .clk, .rst, .start, .symbol, .ctx, .patterns, .dc_mod6, .step,
    .out_valid, .out_alloc, .out_mask, .out_last
  );

  // Apply one case's fields
  task automatic apply(input logic [191:0] f, input logic [1631:0] b);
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
    patterns      = b;
  endtask

  // Scramble everything the unit must have registered, and the bank it does not use
  task automatic scramble_context();
    ctx     = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
               $urandom, $urandom};
    symbol  = 4'($urandom);
    dc_mod6 = 3'($urandom);
  endtask

  task automatic scramble_bank(input logic bank);
    logic [815:0] noise;
    for (int w = 0; w < 51; w++) noise[16*w +: 16] = 16'($urandom);
    if (bank) patterns[0] = noise;
    else      patterns[1] = noise;
  endtask

  // Check the outputs of the current case
  int       errors = 0;
  int       current = -1;
  int       received;
  logic     check_on = 1'b0;
  logic [1:0] stall;

  always @(posedge clk)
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

  // Step at random while a case runs
  always @(negedge clk)
    case (stall)
      2'd0:    step = 1'b1;
      2'd1:    step = ($urandom % 4) != 0;
      default: step = ($urandom % 4) == 0;
    endcase

  initial begin
    int timeout;
    start    = 1'b0;
    stall    = 2'd0;
    patterns = '0;
    ctx      = '0;
    symbol   = '0;
    dc_mod6  = '0;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    $display("re_mask unit test: %0d cases", cases);

    for (int c = 0; c < cases; c++) begin
      logic [191:0] f;
      f     = fields[c];
      stall = f[168:167];

      // Start a scan of another context first and abandon it after 0 to 255 cycles, so the
      // real start can also fall into its load cycle
      @(negedge clk);
      if (f[169]) begin
        apply(fields[(c + 1) % cases], banks[c]);
        start = 1'b1;
        @(negedge clk);
        if (f[177:170] != '0) begin
          start = 1'b0;
          repeat (int'(f[177:170]) - 1) @(negedge clk);
        end
      end

      apply(f, banks[c]);
      start = 1'b1;
      @(negedge clk);
      start    = 1'b0;
      current  = c;
      received = 0;
      check_on = 1'b1;
      scramble_bank(f[159]);

      // Hold the context through the load cycle only
      @(negedge clk);
      scramble_context();
      timeout = 0;
      while (received < MAX_PRB && timeout < 4000) begin
        @(negedge clk);
        scramble_bank(f[159]);
        timeout++;
      end
      repeat (3) @(negedge clk);
      if (received != MAX_PRB) begin
        $display("ERROR: case %0d: %0d outputs, expected %0d", c, received, MAX_PRB);
        errors++;
      end
      check_on = 1'b0;
      if (c % 100 == 99) $display("- %0d cases run, %0d errors", c + 1, errors);
    end

    if (errors == 0) $display("PASS: %0d cases", cases);
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
