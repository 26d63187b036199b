// Replay queue of one lane: two single-port SRAM banks of alternate entries and a one-entry write buffer.
module mau_replay_queue (
  input  logic         core_clk,
  input  logic         control_clk,      // section clock, stopped by freeze; also the SRAM clock
  input  logic         reset,
  input  logic         scan_en,
  input  logic         freeze,

  input  logic         write_request,    // ghost at the issue slot
  input  logic [255:0] write_data,       // its vector, still in the issue register
  input  logic         read_start,       // ghost at the read position
  output logic [255:0] read_data,        // valid in the cycle after read_start
  output logic         empty
);

  // POINTERS
  // Entry n sits in bank n % 2 at address n / 2.
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic       read_bank;                  // bank read in the previous cycle

  always_ff @(posedge control_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_bank <= 1'b0;
    end else begin
      if (write_request) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_start) begin
        read_pointer <= read_pointer + 7'd1;
        read_bank <= read_pointer[0];
      end
    end
  end

  // WRITE BUFFER
  // A write meeting a read in its bank waits one cycle here. The next read goes to the other bank, so
  // the buffer always empties in the following cycle.
  logic         buffer_valid;
  logic         buffer_load;
  logic [5:0]   buffer_address;
  logic         buffer_bank;
  logic [255:0] buffer_data;
  logic         buffer_clk;

  assign buffer_load = write_request && read_start && (write_pointer[0] == read_pointer[0]);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= buffer_load;
    end
  end

  mau_clock_gate u_buffer_gate (
    .clk         (core_clk),
    .enable      (!freeze && buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_address <= write_pointer[6:1];
    buffer_bank <= write_pointer[0];
    buffer_data <= write_data;
  end

  // BANKS
  logic [1:0][255:0] bank_read_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         read_here;
    logic         buffer_here;
    logic         write_here;
    logic         enable;
    logic [5:0]   address;
    logic [255:0] data;

    assign read_here = read_start && (read_pointer[0] == b);
    assign buffer_here = buffer_valid && (buffer_bank == b);
    assign write_here = write_request && !buffer_load && (write_pointer[0] == b);
    assign enable = read_here || buffer_here || write_here;
    assign address = read_here ? read_pointer[6:1] : (buffer_here ? buffer_address : write_pointer[6:1]);
    assign data = buffer_here ? buffer_data : write_data;

    mau_sram_64x256 u_bank (
      .clk        (control_clk),
      .enable     (enable),
      .write      (!read_here),
      .address    (address),
      .write_data (data),
      .read_data  (bank_read_data[b])
    );
  end

  assign read_data = bank_read_data[read_bank];
  assign empty = (write_pointer == read_pointer) && !buffer_valid;

`ifndef SYNTHESIS
  // CHECKS
  buffer_free : assert property (@(posedge control_clk) disable iff (reset !== 1'b0)
    !(buffer_valid && read_start && (buffer_bank == read_pointer[0])));

  queue_not_full : assert property (@(posedge control_clk) disable iff (reset !== 1'b0)
    !(write_request && (write_pointer - read_pointer) == 7'd127));

  read_not_empty : assert property (@(posedge control_clk) disable iff (reset !== 1'b0)
    !(read_start && write_pointer == read_pointer));
`endif

endmodule
