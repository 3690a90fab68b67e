module sky130_sram_1kbyte_1rw1r_32x256_8 #(
  parameter NUM_WMASKS = 4,
  parameter DATA_WIDTH = 32,
  parameter ADDR_WIDTH = 8,
  parameter RAM_DEPTH = 1 << ADDR_WIDTH,
  parameter DELAY = 3,
  parameter VERBOSE = 1,
  parameter T_HOLD = 1
) (
  input  logic                  clk0,
  input  logic                  csb0,
  input  logic                  web0,
  input  logic [NUM_WMASKS-1:0] wmask0,
  input  logic [ADDR_WIDTH-1:0] addr0,
  input  logic [DATA_WIDTH-1:0] din0,
  output logic [DATA_WIDTH-1:0] dout0,
  input  logic                  clk1,
  input  logic                  csb1,
  input  logic [ADDR_WIDTH-1:0] addr1,
  output logic [DATA_WIDTH-1:0] dout1
);

  // read data appear this long after the falling edge, and turn to garbage this long after the rising edge
  localparam realtime ACCESS_DELAY = 0.45;
  localparam realtime HOLD_DELAY = 0.15;

  logic [DATA_WIDTH-1:0] memory [RAM_DEPTH];

  logic                  write_selected;
  logic                  write_enabled;
  logic [NUM_WMASKS-1:0] write_mask;
  logic [ADDR_WIDTH-1:0] write_address;
  logic [DATA_WIDTH-1:0] write_data;

  logic                  read_selected;
  logic [ADDR_WIDTH-1:0] read_address;

  bit                    commands_checked;
  bit                    clear_before;
  logic [ADDR_WIDTH-1:0] clear_address;
  int                    clear_run;

  // unknown contents at power-up
  initial begin
    for (int i = 0; i < RAM_DEPTH; i++)
      memory[i] = $urandom;
    write_selected = 1'b0;
    read_selected = 1'b0;
    commands_checked = 0;
    clear_before = 0;
    clear_address = '0;
    clear_run = 0;
    dout0 = $urandom;
    dout1 = $urandom;
  end

  // port 0 inputs
  always @(posedge clk0) begin
    write_selected <= !csb0;
    write_enabled <= !web0;
    write_mask <= wmask0;
    write_address <= addr0;
    write_data <= din0;
  end

  // port 1 inputs
  always @(posedge clk1) begin
    read_selected <= !csb1;
    read_address <= addr1;
  end

  // the finder's banks never write with an empty mask, and a clear (every byte
  // written with zero) runs from word 0 up to word 255 at most, one word per cycle.
  // a random start can leave any command in the first cycles, so the rules apply
  // from the end of the first whole clear.
  always @(posedge clk0) begin : command_check
    bit write;
    bit clear;
    write = csb0 === 1'b0;
    clear = write && wmask0 === {NUM_WMASKS{1'b1}} && din0 === '0;

    if (commands_checked && write && wmask0 === '0)
      $error("%m: write to word %0d with an empty mask", addr0);
    if (commands_checked && clear && clear_before && (clear_address == RAM_DEPTH - 1 || addr0 != clear_address + 1'b1))
      $error("%m: clear of word %0d right after the clear of word %0d", addr0, clear_address);
    if (commands_checked && clear && !clear_before && addr0 != '0)
      $error("%m: clear starts at word %0d", addr0);

    if (clear && !clear_before && addr0 == '0)
      clear_run = 1;
    else if (clear && clear_run > 0 && addr0 == clear_address + 1'b1)
      clear_run++;
    else
      clear_run = 0;
    if (clear_run == RAM_DEPTH)
      commands_checked = 1;
    clear_before = clear;
    clear_address = addr0;
  end

  // scheduled rather than waited for, so that no process sleeps across a clock edge
  always @(posedge clk0) begin
    dout0 <= #(HOLD_DELAY) $urandom;
  end

  always @(posedge clk1) begin
    dout1 <= #(HOLD_DELAY) $urandom;
  end

  // a read of the word written at the same falling edge returns garbage
  always @(negedge clk1) begin
    logic [DATA_WIDTH-1:0] value;
    if (read_selected) begin
      value = memory[read_address];
      if (write_selected && write_enabled && write_address == read_address)
        value = $urandom;
      dout1 <= #(ACCESS_DELAY) value;
    end
  end

  always @(negedge clk0) begin
    if (write_selected && write_enabled)
      for (int b = 0; b < NUM_WMASKS; b++)
        if (write_mask[b])
          memory[write_address][8 * b +: 8] <= write_data[8 * b +: 8];
  end

  always @(negedge clk0) begin
    logic [DATA_WIDTH-1:0] value;
    if (write_selected && !write_enabled) begin
      value = memory[write_address];
      dout0 <= #(ACCESS_DELAY) value;
    end
  end

endmodule
