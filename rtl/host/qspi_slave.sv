// QSPI register slave

module qspi_slave (
  input  logic        sck,
  input  logic        cs_n,
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out,
  output logic        io_oe,

  // request towards the register file, reset with the board
  input  logic        rst,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic [31:0] read_data,

  // request towards the clock monitor, reset from the pin on the oscillator clock
  input  logic        mon_rst,
  output logic        mon_req_toggle,
  output logic        mon_req_write,
  output logic [7:0]  mon_req_addr,
  output logic [31:0] mon_req_wdata,
  input  logic [31:0] mon_read_data
);

  localparam logic [7:0] CMD_WRITE = 8'h38;
  localparam logic [7:0] CMD_READ  = 8'hEB;

  // high byte of the monitor's addresses
  localparam logic [7:0] MONITOR_PAGE = 8'h08;

  // rising SCK edge numbers
  localparam int ADDR_LAST   = 5;
  localparam int DATA_LAST   = 13;
  localparam int DRIVE_FIRST = 12;
  localparam int READ_LOAD   = 13;
  localparam int READ_HOLD   = 21;
  localparam int DRIVE_END   = 22;

  logic [4:0]  count;
  logic [7:0]  command;
  logic [15:0] address;
  logic [27:0] data;
  logic [31:0] shift_out;
  logic        drive;
  logic        read_start, write_start, read_monitor, write_monitor;

  // start in the cleared state
  // The cleared state is also the power-up state, so a simulation that begins with CS_n
  // already high does not need a CS_n edge first.
  initial begin
    count     = '0;
    command   = '0;
    address   = '0;
    data      = '0;
    shift_out = '0;
    drive     = 1'b0;
  end

  // shift in command, address and data
  // Everything here is cleared while CS_n is high, so the first SCK edge of every
  // transaction is already a command edge.
  always_ff @(posedge sck or posedge cs_n) begin
    if (cs_n) begin
      count   <= '0;
      command <= '0;
      address <= '0;
      data    <= '0;
    end else begin
      if (count != '1) count <= count + 5'd1;
      if (count < 5'd2)
        command <= {command[3:0], io_in};
      else if (count <= 5'(ADDR_LAST))
        address <= {address[11:0], io_in};
      else if (count <= 5'(DATA_LAST))
        data <= {data[23:0], io_in};
    end
  end

  // pick the request path
  // The high byte of a read address is complete one edge before its last nibble arrives.
  assign read_start    = command == CMD_READ && count == 5'(ADDR_LAST);
  assign write_start   = command == CMD_WRITE && count == 5'(DATA_LAST);
  assign read_monitor  = address[11:4] == MONITOR_PAGE;
  assign write_monitor = address[15:8] == MONITOR_PAGE;

  // hand the request to the register file
  // These flops are not cleared by CS_n, so raising CS_n right after the last edge neither
  // loses the request nor toggles it a second time. They reset with the board reset of the core
  // clock instead, together with the register file, so a core reset alone never tears a request.
  always_ff @(posedge sck or posedge rst) begin
    if (rst) begin
      req_toggle <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= '0;
      req_wdata  <= '0;
    end else if (read_start && !read_monitor) begin
      req_toggle <= !req_toggle;
      req_write  <= 1'b0;
      req_addr   <= {address[11:0], io_in};
    end else if (write_start && !write_monitor) begin
      req_toggle <= !req_toggle;
      req_write  <= 1'b1;
      req_addr   <= address;
      req_wdata  <= {data, io_in};
    end
  end

  // hand the request to the clock monitor
  // The board reset is released on the core clock and so never ends while the reference is
  // missing. These flops take the monitor's reset from the pin instead, so the host can reach
  // the monitor with the core clock stopped.
  always_ff @(posedge sck or posedge mon_rst) begin
    if (mon_rst) begin
      mon_req_toggle <= 1'b0;
      mon_req_write  <= 1'b0;
      mon_req_addr   <= '0;
      mon_req_wdata  <= '0;
    end else if (read_start && read_monitor) begin
      mon_req_toggle <= !mon_req_toggle;
      mon_req_write  <= 1'b0;
      mon_req_addr   <= {address[3:0], io_in};
    end else if (write_start && write_monitor) begin
      mon_req_toggle <= !mon_req_toggle;
      mon_req_write  <= 1'b1;
      mon_req_addr   <= address[7:0];
      mon_req_wdata  <= {data, io_in};
    end
  end

  // drive read data on rising edges
  // Each nibble leaves on the edge at which the host samples the previous one, which gives a
  // mode-0 host a whole period of setup. The drivers turn on a cycle before the first nibble,
  // and the last nibble stays until CS_n rises or the next edge arrives.
  // read_data is a register of the file that is stable from a few core cycles after the request
  // until the next request, which the eight dummy cycles cover. mon_read_data is the monitor's
  // register, held in the same way on the oscillator clock.
  always_ff @(posedge sck or posedge cs_n) begin
    if (cs_n) begin
      shift_out <= '0;
      drive     <= 1'b0;
    end else if (command == CMD_READ) begin
      if (count == 5'(DRIVE_FIRST))
        drive <= 1'b1;
      else if (count == 5'(DRIVE_END))
        drive <= 1'b0;

      if (count == 5'(READ_LOAD))
        shift_out <= address[15:8] == MONITOR_PAGE ? mon_read_data : read_data;
      else if (count > 5'(READ_LOAD) && count < 5'(READ_HOLD))
        shift_out <= {shift_out[27:0], 4'h0};
    end
  end

  // release the bus as soon as CS_n rises
  assign io_oe  = drive && !cs_n;
  assign io_out = shift_out[31:28];

endmodule
