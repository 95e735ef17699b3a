// ============================================================================
// fcu_bank_arbiter.sv
// Port selection for the eight window banks
// ============================================================================

module fcu_bank_arbiter (
  // pass 0 own read, per field, index 0 forward
  input  logic [1:0]            own_read_valid,
  input  logic [1:0][4:0]       own_read_row,
  input  logic [1:0][4:0]       own_read_column,

  // warp read of the field opposite to warp_field
  input  logic                  warp_valid,
  input  logic                  warp_field,
  input  logic [3:0][7:0]       warp_address,

  // pass 0 weight write-back
  input  logic                  weight_write_valid,
  input  logic                  weight_write_field,
  input  logic [4:0]            weight_write_row,
  input  logic [4:0]            weight_write_column,
  input  logic [63:0]           weight_write_data,

  // iteration column reads, per field
  input  logic [1:0]            upper_read_valid,
  input  logic [1:0]            lower_read_valid,
  input  logic [1:0][4:0]       above_row,
  input  logic [1:0][4:0]       centre_row,
  input  logic [1:0][4:0]       below_row,
  input  logic [1:0][4:0]       iteration_column,

  // iteration write-back, per field
  input  logic [1:0]            mean_write_valid,
  input  logic [1:0][4:0]       mean_write_row,
  input  logic [1:0][4:0]       mean_write_column,
  input  logic [1:0][63:0]      mean_write_data,

  // fill, per field
  input  logic [1:0]            fill_valid,
  input  logic [1:0][4:0]       fill_row,
  input  logic [1:0][4:0]       fill_column,
  input  logic [1:0][63:0]      fill_data,
  output logic [1:0]            fill_grant,

  // read-out, per field
  input  logic [1:0]            readout_valid,
  input  logic [1:0][4:0]       readout_row,
  input  logic [1:0][4:0]       readout_column,
  output logic [1:0]            readout_grant,

  // bank ports, 0 to 3 forward, 4 to 7 backward
  output logic [7:0]            bank_enable,
  output logic [7:0]            bank_write_enable,
  output logic [7:0][7:0]       bank_address,
  output logic [7:0][63:0]      bank_write_data
);

  // ==========================================================================
  // Position to bank and word address
  // ==========================================================================

  function automatic logic [1:0] bank_of(input logic [4:0] row, input logic [4:0] column);
    return {row[0], column[0]};
  endfunction

  function automatic logic [7:0] address_of(input logic [4:0] row, input logic [4:0] column);
    return {row[4:1], column[4:1]};
  endfunction

  // ==========================================================================
  // Engine accesses
  // ==========================================================================

  // The sequencer places every engine access so that no two meet on a bank.
  // The order below only decides which address wins if they ever did. The
  // per-bank state is kept flat, indexed by 4 field + bank, because Icarus
  // cannot select inside an element picked by two variable indices.
  logic [7:0]      engine_busy;
  logic [7:0]      engine_write;
  logic [7:0][7:0] engine_address;
  logic [7:0][1:0] write_source;

  always_comb begin
    for (int field = 0; field < 2; field++) begin
      for (int bank = 0; bank < 4; bank++) begin
        engine_busy[4 * field + bank]    = 1'b0;
        engine_write[4 * field + bank]   = 1'b0;
        engine_address[4 * field + bank] = 8'd0;
        write_source[4 * field + bank]   = 2'd0;

        if (own_read_valid[field]
            && bank_of(own_read_row[field], own_read_column[field]) == 2'(bank)) begin
          engine_busy[4 * field + bank]    = 1'b1;
          engine_address[4 * field + bank] = address_of(own_read_row[field], own_read_column[field]);
        end else if (warp_valid && warp_field != 1'(field)) begin
          engine_busy[4 * field + bank]    = 1'b1;
          engine_address[4 * field + bank] = warp_address[bank];
        end else if (weight_write_valid && weight_write_field == 1'(field)
                     && bank_of(weight_write_row, weight_write_column) == 2'(bank)) begin
          engine_busy[4 * field + bank]    = 1'b1;
          engine_write[4 * field + bank]   = 1'b1;
          engine_address[4 * field + bank] = address_of(weight_write_row, weight_write_column);
          write_source[4 * field + bank]   = 2'd1;
        end else if (upper_read_valid[field]
                     && bank_of(above_row[field], iteration_column[field]) == 2'(bank)) begin
          engine_busy[4 * field + bank]    = 1'b1;
          engine_address[4 * field + bank] = address_of(above_row[field], iteration_column[field]);
        end else if (upper_read_valid[field]
                     && bank_of(centre_row[field], iteration_column[field]) == 2'(bank)) begin
          engine_busy[4 * field + bank]    = 1'b1;
          engine_address[4 * field + bank] = address_of(centre_row[field], iteration_column[field]);
        end else if (lower_read_valid[field]
                     && bank_of(below_row[field], iteration_column[field]) == 2'(bank)) begin
          engine_busy[4 * field + bank]    = 1'b1;
          engine_address[4 * field + bank] = address_of(below_row[field], iteration_column[field]);
        end else if (mean_write_valid[field]
                     && bank_of(mean_write_row[field], mean_write_column[field]) == 2'(bank)) begin
          engine_busy[4 * field + bank]    = 1'b1;
          engine_write[4 * field + bank]   = 1'b1;
          engine_address[4 * field + bank] = address_of(mean_write_row[field], mean_write_column[field]);
          write_source[4 * field + bank]   = 2'd2;
        end
      end
    end
  end

  // ==========================================================================
  // Fill and read-out in free bank cycles
  // ==========================================================================

  logic [1:0][1:0] fill_bank;
  logic [1:0][1:0] readout_bank;

  always_comb begin
    for (int field = 0; field < 2; field++) begin
      fill_bank[field]     = bank_of(fill_row[field], fill_column[field]);
      readout_bank[field]  = bank_of(readout_row[field], readout_column[field]);
      fill_grant[field]    = fill_valid[field] && !engine_busy[4 * field + fill_bank[field]];
      readout_grant[field] = readout_valid[field] && !engine_busy[4 * field + readout_bank[field]]
                             && !(fill_grant[field] && fill_bank[field] == readout_bank[field]);
    end
  end

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  always_comb begin
    for (int field = 0; field < 2; field++) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_enable[4 * field + bank]       = engine_busy[4 * field + bank];
        bank_write_enable[4 * field + bank] = engine_write[4 * field + bank];
        bank_address[4 * field + bank]      = engine_address[4 * field + bank];

        unique case (write_source[4 * field + bank])
          2'd1:    bank_write_data[4 * field + bank] = weight_write_data;
          2'd2:    bank_write_data[4 * field + bank] = mean_write_data[field];
          default: bank_write_data[4 * field + bank] = fill_data[field];
        endcase

        if (!engine_busy[4 * field + bank] && fill_grant[field] && fill_bank[field] == 2'(bank)) begin
          bank_enable[4 * field + bank]       = 1'b1;
          bank_write_enable[4 * field + bank] = 1'b1;
          bank_address[4 * field + bank]      = address_of(fill_row[field], fill_column[field]);
        end

        if (!engine_busy[4 * field + bank] && readout_grant[field]
            && readout_bank[field] == 2'(bank)) begin
          bank_enable[4 * field + bank]  = 1'b1;
          bank_address[4 * field + bank] = address_of(readout_row[field], readout_column[field]);
        end
      end
    end
  end

endmodule
