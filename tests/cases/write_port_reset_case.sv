module write_port_reset_case #(
  parameter bit ASYNC = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        host_write,
  input  logic [8:0]  host_row,
  input  logic [35:0] host_data,
  input  logic        fix_write,
  input  logic [8:0]  fix_row,
  input  logic [35:0] fix_data,
  input  logic        read,
  input  logic [8:0]  read_row,
  output logic [35:0] read_data
);

  logic        host_valid, fix_valid;
  logic [8:0]  host_row_1, fix_row_1;
  logic [35:0] host_data_1, fix_data_1;

  // planted fault: host_valid, which enables the write and chooses its row and
  // data, is cleared asynchronously
  if (ASYNC) begin : g_async
    always_ff @(posedge clk or posedge rst)
      if (rst) host_valid <= 1'b0;
      else     host_valid <= host_write;
  end else begin : g_sync
    always_ff @(posedge clk)
      if (rst) host_valid <= 1'b0;
      else     host_valid <= host_write;
  end

  always_ff @(posedge clk)
    if (rst) fix_valid <= 1'b0;
    else     fix_valid <= fix_write;

  always_ff @(posedge clk) begin
    host_row_1  <= host_row;
    host_data_1 <= host_data;
    fix_row_1   <= fix_row;
    fix_data_1  <= fix_data;
  end

  // the read port may take an asynchronously cleared address
  logic       read_1;
  logic [8:0] read_row_1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_1     <= 1'b0;
      read_row_1 <= '0;
    end else begin
      read_1     <= read;
      read_row_1 <= read_row;
    end

  (* no_rw_check *) logic [35:0] kept_memory [512];

  always_ff @(posedge clk) begin
    if (host_valid)
      kept_memory[host_row_1] <= host_data_1;
    else if (fix_valid)
      kept_memory[fix_row_1] <= fix_data_1;
    if (read_1)
      read_data <= kept_memory[read_row_1];
  end

endmodule
