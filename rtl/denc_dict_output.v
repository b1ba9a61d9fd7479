// ============================================================================
// denc_dict_output.v  Dictionary stream output registers
// ============================================================================

module denc_dict_output (
  input  wire         clk,
  input  wire         reset,

  input  wire         entry_valid,
  output wire         entry_ready,
  input  wire [271:0] entry_data,

  output reg          dict_valid,
  input  wire         dict_ready,
  output wire [271:0] dict_data,
  output reg          taken
);

  // Two output registers in turn, written only from registered state, so
  // that m_dict_ready reaches the pointers and flags alone and never the
  // enables of the 272-bit registers
  localparam integer SELECT_COPIES = 8;
  localparam integer SLICE_BITS    = 272 / SELECT_COPIES;

  reg  [1:0]   count;
  reg          write_slot;
  reg  [271:0] slot0;
  reg  [271:0] slot1;
  wire         write;
  wire         read;

  assign entry_ready = ~count[1];
  assign write       = entry_valid & ~count[1];
  assign read        = dict_valid & dict_ready;

  always @(posedge clk) begin
    if (reset) begin
      count      <= 2'd0;
      dict_valid <= 1'b0;
      write_slot <= 1'b0;
      taken      <= 1'b0;
    end else begin
      count      <= count + {1'b0, write} - {1'b0, read};
      dict_valid <= write | count[1] | (count[0] & ~read);
      write_slot <= write_slot ^ write;
      taken      <= read;
    end
  end

  always @(posedge clk) begin
    if (write & ~write_slot) begin
      slot0 <= entry_data;
    end
    if (write & write_slot) begin
      slot1 <= entry_data;
    end
  end

  // The read pointer is held in SELECT_COPIES equal registers, each of which
  // selects one 34-bit slice of the output, so that no register drives all
  // 272 output multiplexers. The copies carry keep, since synthesis would
  // otherwise merge equal registers into one.
  genvar k;
  generate
    for (k = 0; k < SELECT_COPIES; k = k + 1) begin : select
      (* keep *) reg read_slot;

      always @(posedge clk) begin
        if (reset) begin
          read_slot <= 1'b0;
        end else begin
          read_slot <= read_slot ^ read;
        end
      end

      assign dict_data[k * SLICE_BITS +: SLICE_BITS] =
        read_slot ? slot1[k * SLICE_BITS +: SLICE_BITS]
                  : slot0[k * SLICE_BITS +: SLICE_BITS];
    end
  endgenerate

endmodule
