// 256 x 128 single-port memory model

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  logic         address_known;
  logic         selected;
  logic         writing;
  logic         reading;

  assign address_known = ^addr_in !== 1'bx;
  assign selected = ce_in === 1'b1;
  assign writing = selected && we_in === 1'b1 && address_known;
  assign reading = selected && we_in === 1'b0 && address_known;

  always @(posedge clk) begin
    // write the whole word
    if (writing) begin
      memory[addr_in] <= wd_in;
    end

    // A select, write enable or address that is unknown while the bank may
    // be selected leaves the read data and any word it may have written unknown.
    if (reading) begin
      rd_out <= memory[addr_in];
    end else if (ce_in !== 1'b0 && !writing) begin
      rd_out <= 'x;
      if (address_known && we_in !== 1'b0) begin
        memory[addr_in] <= 'x;
      end
    end
  end

endmodule
