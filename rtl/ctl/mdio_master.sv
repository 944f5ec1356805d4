module mdio_master #(
  parameter int DIVIDER = 20
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] write_data,
  output logic        done,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  // already synchronized, by the synchronizer of each bus pin
  input  logic        mdio_in
);

  localparam int HALF = DIVIDER / 2;
  localparam int FRAME_BITS = 64;
  localparam int TURNAROUND = 46;
  localparam int DATA_FIRST = 48;

  logic [$clog2(DIVIDER)-1:0] phase;
  logic [6:0] bit_index;
  logic reading;
  logic busy;

  // The register bank holds the fields while a command runs, so each frame bit is picked from them
  // by the bit index instead of being shifted out of a copy.
  wire [31:0] frame = {2'b01, reading ? 2'b10 : 2'b01, phy, register, reading ? 2'b11 : 2'b10,
                       reading ? 16'hFFFF : write_data};

  // a bit period starts with the falling MDC edge, the rising edge is at HALF
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      read_data <= '0;
      mdc <= 1'b0;
      mdio_out <= 1'b0;
      mdio_oe <= 1'b0;
      phase <= '0;
      bit_index <= '0;
      reading <= 1'b0;
    end else begin
      done <= 1'b0;

      if (!busy) begin
        if (start) begin
          busy <= 1'b1;
          reading <= read;
          phase <= '0;
          bit_index <= '0;
        end
      end else begin
        phase <= phase == ($bits(phase))'(DIVIDER - 1) ? '0 : phase + 1'b1;

        if (phase == '0) begin
          mdc <= 1'b0;
          if (bit_index == 7'(FRAME_BITS)) begin
            busy <= 1'b0;
            done <= 1'b1;
            mdio_oe <= 1'b0;
            mdio_out <= 1'b0;
          end else begin
            mdio_oe <= !(reading && bit_index >= 7'(TURNAROUND));
            if (bit_index < 7'd32) begin
              mdio_out <= 1'b1;
            end else begin
              mdio_out <= frame[~bit_index[4:0]];
            end
          end
        end

        if (phase == ($bits(phase))'(HALF)) begin
          mdc <= 1'b1;
          if (reading && bit_index >= 7'(DATA_FIRST))
            read_data <= {read_data[14:0], mdio_in};
          bit_index <= bit_index + 7'd1;
        end
      end
    end

endmodule
