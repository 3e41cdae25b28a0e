// Write buffer and slice read stage against mutant 107 of the write buffer.
module m107_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   res_valid,
  input  logic [11:0]  res_addr,
  input  logic [1:0]   res_lane,      // bit 0 of each result word
  input  logic [1:0]   grant_valid,
  input  logic [11:0]  grant_addr,
  input  logic [1:0]   read_lane      // bit 0 of each macro read word
);
  // Data bits never steer control, so every bit lane is the same circuit under the same control.
  // One free lane stands for the 64 and the others are held at zero.
  logic [127:0] res_data;
  logic [127:0] read_data;

  assign res_data  = {63'd0, res_lane[1], 63'd0, res_lane[0]};
  assign read_data = {63'd0, read_lane[1], 63'd0, read_lane[0]};

  logic         write_gold, write_mutant, high_gold, high_mutant, empty_gold, empty_mutant;
  logic [5:0]   write_addr_gold, write_addr_mutant;
  logic [63:0]  write_data_gold, write_data_mutant;
  logic [1:0]   hit_gold, hit_mutant, read_gold, read_mutant;
  logic [127:0] forward_gold, forward_mutant, slice_gold, slice_mutant;
  logic [11:0]  read_addr_gold, read_addr_mutant;

  wb_gold u_buffer_gold (
    .clk, .rst_n, .scan_en(1'b0), .res_valid, .res_addr, .res_data, .grant_valid, .grant_addr,
    .write_enable(write_gold), .write_addr(write_addr_gold), .write_data(write_data_gold),
    .forward_hit(hit_gold), .forward_data(forward_gold), .high_water_next(high_gold), .empty_next(empty_gold)
  );

  wb_mutant u_buffer_mutant (
    .clk, .rst_n, .scan_en(1'b0), .res_valid, .res_addr, .res_data, .grant_valid, .grant_addr,
    .write_enable(write_mutant), .write_addr(write_addr_mutant), .write_data(write_data_mutant),
    .forward_hit(hit_mutant), .forward_data(forward_mutant), .high_water_next(high_mutant), .empty_next(empty_mutant)
  );

  slice_read u_read_gold (
    .clk, .rst_n, .scan_en(1'b0), .grant_valid, .grant_addr, .read_enable(read_gold), .read_addr(read_addr_gold),
    .read_data, .forward_hit(hit_gold), .forward_data(forward_gold), .slice_data(slice_gold)
  );

  slice_read u_read_mutant (
    .clk, .rst_n, .scan_en(1'b0), .grant_valid, .grant_addr, .read_enable(read_mutant), .read_addr(read_addr_mutant),
    .read_data, .forward_hit(hit_mutant), .forward_data(forward_mutant), .slice_data(slice_mutant)
  );

  // CHECKS

  // Address and data of a macro write matter only with its enable
  always_comb begin
    assert (write_gold == write_mutant);
    assert (!write_gold || (write_addr_gold == write_addr_mutant && write_data_gold == write_data_mutant));
    assert (high_gold == high_mutant);
    assert (empty_gold == empty_mutant);
    assert (slice_gold == slice_mutant);
    assert (read_gold == read_mutant && read_addr_gold == read_addr_mutant);
  end
endmodule
