// Capture memory array
module capture_memory (
  input  logic             clk_q,
  input  logic [15:0]      write_enable,
  input  logic [5:0][7:0]  write_address,
  input  logic [5:0][63:0] write_data,
  input  logic             read_enable,
  input  logic [3:0]       read_memory,
  input  logic [7:0]       read_word,
  output logic [63:0]      read_data
);

  // Map a memory to the stream that writes it
  function automatic int stream_of(input int memory);
    if (memory < 4)
      return 0;
    if (memory < 6)
      return 1;
    if (memory < 8)
      return 2;
    if (memory < 12)
      return 3;
    if (memory < 14)
      return 4;
    return 5;
  endfunction

  logic [15:0][63:0] memory_data;
  logic [3:0]        read_memory_last;

  for (genvar m = 0; m < 16; m++) begin : g_memory
    localparam int STREAM = stream_of(m);

    logic       enable;
    logic [7:0] address;

    assign enable = write_enable[m] || (read_enable && read_memory == 4'(m));
    assign address = write_enable[m] ? write_address[STREAM] : read_word;

    sram_256x64 u_sram (
      .clk     (clk_q),
      .enable  (enable),
      .write   (write_enable[m]),
      .address (address),
      .wdata   (write_data[STREAM]),
      .rdata   (memory_data[m])
    );
  end

  // Register the word two edges after the request
  always_ff @(posedge clk_q) begin
    read_memory_last <= read_memory;
    read_data <= memory_data[read_memory_last];
  end

endmodule
