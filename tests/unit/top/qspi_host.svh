// QSPI host tasks

// The including testbench drives sck, cs_n, master_out and master_oe, sets SCK_HALF and provides
// sample(), which returns the nibble that the host sees at a rising edge.

// master side of one SCK cycle
task automatic clock_out(input logic [3:0] nibble);
  master_out = nibble;
  #(SCK_HALF) sck = 1'b1;
  #(SCK_HALF) sck = 1'b0;
endtask

task automatic send_header(input logic [7:0] command, input logic [15:0] address);
  cs_n = 1'b0;
  master_oe = 1'b1;
  #(SCK_HALF);
  clock_out(command[7:4]);
  clock_out(command[3:0]);
  for (int i = 3; i >= 0; i--) clock_out(address[4*i +: 4]);
endtask

// The early option raises CS_n a quarter period after the last rising edge.
task automatic qspi_write(input logic [15:0] address, input logic [31:0] data, input bit early = 0);
  send_header(8'h38, address);
  for (int i = 7; i >= 1; i--) clock_out(data[4*i +: 4]);
  master_out = data[3:0];
  #(SCK_HALF) sck = 1'b1;
  if (early) begin
    #(SCK_HALF / 2) cs_n = 1'b1;
    #(SCK_HALF / 2) sck = 1'b0;
  end else begin
    #(SCK_HALF) sck = 1'b0;
  end
  master_oe = 1'b0;
  #(SCK_HALF) cs_n = 1'b1;
  #100;
endtask

// The early option raises CS_n together with the last rising edge.
task automatic qspi_read(input logic [15:0] address, output logic [31:0] data, input bit early = 0);
  logic [3:0] nibble;
  send_header(8'hEB, address);
  master_oe = 1'b0;
  for (int i = 0; i < 8; i++) clock_out(4'h0);
  for (int i = 7; i >= 0; i--) begin
    #(SCK_HALF) sck = 1'b1;
    sample(nibble);
    data[4*i +: 4] = nibble;
    if (i == 0 && early) cs_n = 1'b1;
    #(SCK_HALF) sck = 1'b0;
  end
  #(SCK_HALF) cs_n = 1'b1;
  #100;
endtask
