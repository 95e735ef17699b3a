// ============================================================================
// fcu_tb_ahb_master.sv
// Pipelined AHB-Lite master for the register block
// ============================================================================

module fcu_tb_ahb_master (
  input  logic        clk,
  input  logic        hold,

  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD   = 3'b010;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    int          number;
  } transfer_t;

  transfer_t   queued[$];
  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          address_busy = 1'b0;
  bit          data_busy    = 1'b0;
  int          issued       = 0;
  int          completed    = 0;
  logic [31:0] read_data [int];
  bit          error_seen [int];

  assign hready = hreadyout;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = WORD;
    hwdata = '0;
  end

  // ==========================================================================
  // Bus phases
  // ==========================================================================

  always @(posedge clk) begin
    if (hreadyout === 1'b1) begin
      if (data_busy) begin
        read_data[data_phase.number]  = hrdata;
        error_seen[data_phase.number] = (hresp === 1'b1);
        completed++;
      end
      data_busy    = address_busy;
      data_phase   = address_phase;
      address_busy = 1'b0;
      if (data_busy && data_phase.write)
        hwdata <= data_phase.data;
    end

    // A new address may go out during a wait state. It is then held until hready.
    if (!address_busy && !hold && queued.size() > 0) begin
      address_phase = queued.pop_front();
      address_busy  = 1'b1;
      hsel   <= 1'b1;
      haddr  <= address_phase.address;
      htrans <= NONSEQ;
      hwrite <= address_phase.write;
      hsize  <= address_phase.size;
    end else if (!address_busy) begin
      hsel   <= 1'b0;
      htrans <= IDLE;
      hwrite <= 1'b0;
    end
  end

  // ==========================================================================
  // Transfer tasks
  // ==========================================================================

  task automatic post(input bit write, input logic [11:0] address, input logic [31:0] data,
                      input logic [2:0] size, output int number);
    transfer_t transfer;
    transfer.write   = write;
    transfer.address = address;
    transfer.size    = size;
    transfer.data    = data;
    transfer.number  = issued;
    number = issued;
    issued++;
    queued.push_back(transfer);
  endtask

  task automatic finish(input int number, output logic [31:0] data, output bit error);
    while (completed <= number)
      @(posedge clk);
    data  = read_data[number];
    error = error_seen[number];
  endtask

  task automatic drain();
    while (completed < issued)
      @(posedge clk);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error,
                       input logic [2:0] size = WORD);
    int          number;
    logic [31:0] ignored;
    post(1'b1, address, data, size, number);
    finish(number, ignored, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error,
                      input logic [2:0] size = WORD);
    int number;
    post(1'b0, address, '0, size, number);
    finish(number, data, error);
  endtask

endmodule
