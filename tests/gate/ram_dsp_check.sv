// Block RAM and multiplier model check

`timescale 1ns/1ps

module ram_dsp_check;

  logic        wclk = 1'b0, rclk = 1'b0, we = 1'b0, re = 1'b0;
  logic [11:0] waddr = '0, raddr = '0;
  logic [31:0] wdata = '0;
  logic [17:0] a = '0, b = '0;
  logic [31:0] q18 [2], q36 [2];
  logic [7:0]  q9 [2];
  logic [3:0]  q4 [2];
  logic [35:0] product [2];
  int          compared = 0, errors = 0;

  ram_dsp_sample rtl (.wclk, .rclk, .we, .re, .waddr, .raddr, .wdata, .a, .b, .q18(q18[0]), .q36(q36[0]),
                      .q9(q9[0]), .q4(q4[0]), .product(product[0]));
  ram_dsp_sample_gate gate (.wclk, .rclk, .we, .re, .waddr, .raddr, .wdata, .a, .b, .q18(q18[1]),
                            .q36(q36[1]), .q9(q9[1]), .q4(q4[1]), .product(product[1]));

  always #4.0 wclk = ~wclk;
  always #5.5 rclk = ~rclk;

  // drive random traffic on a small window so that reads hit written words
  always @(negedge wclk) begin
    we <= 1'($urandom);
    waddr <= 12'($urandom % 96);
    wdata <= $urandom;
  end

  always @(negedge rclk) begin
    re <= 1'($urandom);
    raddr <= 12'($urandom % 96);
    a <= 18'($urandom);
    b <= 18'($urandom);
  end

  // compare once the RAMs have been written
  always @(posedge rclk) begin
    #1;
    if ($realtime > 2000.0) begin
      compared++;
      if ({q18[0], q36[0], q9[0], q4[0], product[0]} !== {q18[1], q36[1], q9[1], q4[1], product[1]}) begin
        errors++;
        if (errors <= 5)
          $display("%0t ns FAIL rtl %h %h %h %h %h, gate %h %h %h %h %h", $time, q18[0], q36[0], q9[0], q4[0],
                   product[0], q18[1], q36[1], q9[1], q4[1], product[1]);
      end
    end
  end

  initial begin
    #200000;
    $display("%0d compared, %0d failed", compared, errors);
    $finish;
  end

endmodule
