module answer_queue
  import sdram_pkg::*;
#(
  parameter int DEPTH_LOG2 = 5
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                clear,
  input  logic                push,
  input  answer_t             push_data,
  input  logic                pop,
  output answer_t             head,
  output logic                not_empty,
  output logic [DEPTH_LOG2:0] count
);

  answer_t mem [2**DEPTH_LOG2];
  logic [DEPTH_LOG2-1:0] write_index, read_index;

  always_ff @(posedge clk) begin
    if (push) mem[write_index] <= push_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      not_empty   <= 1'b0;
    end else if (clear) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      not_empty   <= 1'b0;
    end else begin
      if (push) write_index <= write_index + 1'b1;
      if (pop)  read_index  <= read_index + 1'b1;
      case ({push, pop})
        2'b10: begin
          count     <= count + 1'b1;
          not_empty <= 1'b1;
        end
        2'b01: begin
          count     <= count - 1'b1;
          not_empty <= (count != (DEPTH_LOG2+1)'(1));
        end
        default: ;
      endcase
    end
  end

  assign head      = mem[read_index];

endmodule
