// The four surfel banks with the render write path and the association read path.
module surfel_store (
  input  logic         clk,
  input  logic         rst,             // core reset, synchronous, active high
  input  logic         dft_scan_en,

  // RENDER WRITE, from the surfel input registers
  input  logic         store_valid,
  input  logic [9:0]   store_id,
  input  logic [127:0] store_data,

  // ASSOCIATION READ, A2 from the index read data
  input  logic         read_enable,
  input  logic [9:0]   read_id,

  // A3
  output logic [83:0]  a3_surfel        // surfel word bits [83:0]
);

  // WRITE PIPELINE REGISTER
  // Carries the surfel from the west inputs to the banks, a cycle that no loop sees.
  logic         write_valid;
  logic [1:0]   write_bank;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= store_valid;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (store_valid),
    .test_enable (dft_scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= store_id[1:0];
    write_addr <= store_id[9:2];
    write_data <= store_data;
  end

  // BANKS
  // A2 path: index read data to bank enable and address with only the decode and one
  // AND-OR in between. Writes and reads never meet because render and association
  // never overlap.
  logic [3:0]   a2_read_bank;
  logic         a2_read;
  logic [127:0] bank_rdata [4];
  logic [7:0]   bank_addr;

  assign bank_addr = write_valid ? write_addr : read_id[9:2];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_ce;
    logic bank_we;

    assign bank_we = write_valid & (write_bank == 2'(b));
    assign bank_ce = bank_we | (read_enable & (read_id[1:0] == 2'(b)));

    surfel_bank u_bank (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (write_data),
      .rdata (bank_rdata[b])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        a2_read_bank[b] <= 1'b0;
      end else begin
        a2_read_bank[b] <= read_enable & (read_id[1:0] == 2'(b));
      end
    end
  end

  assign a2_read = |a2_read_bank;

  // A3 READ DATA SELECT
  logic [83:0] surfel_selected;
  logic        a3_clk;

  always_comb begin
    surfel_selected = '0;
    for (int b = 0; b < 4; b++) begin
      if (a2_read_bank[b]) begin
        surfel_selected = surfel_selected | bank_rdata[b][83:0];
      end
    end
  end

  clock_gate u_a3_gate (
    .clk         (clk),
    .enable      (a2_read),
    .test_enable (dft_scan_en),
    .gated_clk   (a3_clk)
  );

  always_ff @(posedge a3_clk) begin
    a3_surfel <= surfel_selected;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_valid && read_enable));
    end
  end

endmodule
