// Register FIFO with one clock gate per entry
module rsd_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full,
  output logic [$clog2(DEPTH):0] count
);

  localparam int PTR = $clog2(DEPTH);

  logic [PTR-1:0] write_ptr;
  logic [PTR-1:0] read_ptr;
  logic [WIDTH-1:0] store [DEPTH];

  // Storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    rsd_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && !full && write_ptr == PTR'(entry)),
      .test_mode(test_mode),
      .gclk     (entry_clk)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign store[entry] = data;
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push && !full) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop && !empty) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (push && !full) - (pop && !empty);
    end
  end

  assign empty = count == 0;
  assign full  = count == (PTR+1)'(DEPTH);
  assign head  = store[read_ptr];

endmodule
