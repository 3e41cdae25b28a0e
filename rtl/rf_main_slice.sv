// Main-file slice: two copies of 64 registers, one read port each, written together.
module rf_main_slice (
  input  logic        clk,
  input  logic [1:0]  read_enable,
  input  logic [11:0] read_addr,      // port 1 in [11:6], port 0 in [5:0]
  output logic [127:0] read_data,     // port 1 in [127:64], port 0 in [63:0]
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  // COPY A, READ PORT 0
  fakeregfile_64x64 u_copy_a (
    .rclk      (clk),
    .ren_in    (read_enable[0]),
    .raddr_in  (read_addr[5:0]),
    .rdata_out (read_data[63:0]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // COPY B, READ PORT 1
  fakeregfile_64x64 u_copy_b (
    .rclk      (clk),
    .ren_in    (read_enable[1]),
    .raddr_in  (read_addr[11:6]),
    .rdata_out (read_data[127:64]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
