module dict_installer
  import montero_pkg::*;
(
  input  logic        eng_clk,
  input  logic        eng_rst,

  input  logic        image_valid,
  input  logic [8:0]  image_data,
  output logic        image_ready,

  output logic        inst_valid,
  output logic [1:0]  inst_sel,
  output logic [16:0] inst_addr,
  output logic [17:0] inst_data,

  output logic        load_running,
  output logic        reload_draining,
  input  logic        old_jobs_idle,
  output logic        dict_valid
);

  localparam logic [1:0] SEL_STORE = 2'd0;
  localparam logic [1:0] SEL_INDEX = 2'd1;
  localparam logic [1:0] SEL_VERIFY = 2'd2;
  localparam logic [1:0] SEL_BASE = 2'd3;

  localparam logic [7:0] MARK_START = 8'h00;
  localparam logic [7:0] MARK_ACCEPT = 8'h01;
  localparam logic [7:0] MARK_OFF = 8'h02;

  localparam logic [16:0] VERIFY_COUNT = 17'd256;

  // last value of the region counter in each part of the image
  localparam logic [16:0] HEADER_LAST = 17'd63;
  localparam logic [16:0] BASE_LAST = {10'd0, 2'd3, 5'd24};
  localparam logic [16:0] RESERVED_LAST = 17'd23;
  localparam logic [16:0] VERIFY_LAST = 17'd255;
  localparam logic [16:0] INDEX_LAST = 17'd4095;
  localparam logic [16:0] TABLE_LAST = 17'd3071;
  localparam logic [16:0] STORE_LAST = 17'd131071;

  typedef enum logic [2:0] {
    HEADER,
    BASES,
    RESERVED,
    VERIFY,
    INDEX,
    TABLE,
    STORE,
    TAIL
  } region_t;

  typedef enum logic [1:0] {
    WAIT_START,
    DRAIN,
    INSTALL
  } state_t;

  // The counter never passes the region's last value, so it has reached it once the last value's
  // one bits are all set.
  function automatic logic reached(logic [16:0] count, logic [16:0] last);
    return (count & last) == last;
  endfunction

  state_t state;
  region_t region;
  logic [1:0] drain_wait;
  logic [16:0] at;
  logic [1:0] part;
  logic [7:0] held_byte;
  logic [1:0] index_high;

  wire take = image_valid && image_ready;
  wire marker = image_data[8];
  wire [7:0] value = image_data[7:0];

  assign image_ready = state == WAIT_START || state == INSTALL;

  always_ff @(posedge eng_clk)
    if (eng_rst) begin
      state <= WAIT_START;
      region <= HEADER;
      drain_wait <= '0;
      load_running <= 1'b1;
      reload_draining <= 1'b0;
      dict_valid <= 1'b0;
      at <= '0;
      part <= '0;
      held_byte <= '0;
      index_high <= '0;
      inst_valid <= 1'b0;
      inst_sel <= SEL_STORE;
      inst_addr <= '0;
      inst_data <= '0;
    end else begin
      inst_valid <= 1'b0;

      case (state)
        WAIT_START: ;

        // old_jobs_idle is trusted from the fourth cycle after the start marker, because a job bound
        // in the marker's cycle reaches it two cycles later
        DRAIN:
          if (drain_wait != '0) begin
            drain_wait <= drain_wait - 2'd1;
          end else if (old_jobs_idle) begin
            reload_draining <= 1'b0;
            state <= INSTALL;
          end

        INSTALL:
          if (take && !marker) begin
            held_byte <= value;
            at <= at + 17'd1;
            inst_addr <= at;
            inst_data <= {10'd0, value};

            case (region)
              // the verify list's entry count goes to the word after the list
              HEADER: begin
                if (at == 17'd15) begin
                  inst_valid <= 1'b1;
                  inst_sel <= SEL_VERIFY;
                  inst_addr <= VERIFY_COUNT;
                end
                if (reached(at, HEADER_LAST)) begin
                  region <= BASES;
                  at <= 17'd4;
                  part <= '0;
                end
              end

              // slice bases are addressed slice x 32 + length, so the counter skips lengths 25 to 35
              BASES: begin
                part[0] <= !part[0];
                at <= at;
                if (part[0]) begin
                  inst_valid <= 1'b1;
                  inst_sel <= SEL_BASE;
                  inst_data <= {2'd0, held_byte, value};
                  at <= at[4:0] == 5'd24 ? {at[16:5] + 12'd1, 5'd4} : at + 17'd1;
                  if (reached(at, BASE_LAST)) begin
                    region <= RESERVED;
                    at <= '0;
                  end
                end
              end

              RESERVED:
                if (reached(at, RESERVED_LAST)) begin
                  region <= VERIFY;
                  at <= '0;
                end

              VERIFY: begin
                inst_valid <= 1'b1;
                inst_sel <= SEL_VERIFY;
                if (reached(at, VERIFY_LAST)) begin
                  region <= INDEX;
                  at <= '0;
                  part <= '0;
                end
              end

              INDEX: begin
                at <= at;
                part <= part == 2'd2 ? 2'd0 : part + 2'd1;
                if (part == 2'd0)
                  index_high <= value[1:0];
                if (part == 2'd2) begin
                  inst_valid <= 1'b1;
                  inst_sel <= SEL_INDEX;
                  inst_data <= {index_high, held_byte, value};
                  at <= at + 17'd1;
                  if (reached(at, INDEX_LAST)) begin
                    region <= TABLE;
                    at <= '0;
                  end
                end
              end

              TABLE:
                if (reached(at, TABLE_LAST)) begin
                  region <= STORE;
                  at <= '0;
                end

              STORE: begin
                inst_valid <= 1'b1;
                inst_sel <= SEL_STORE;
                if (reached(at, STORE_LAST))
                  region <= TAIL;
              end

              default: ;
            endcase
          end

        default: state <= WAIT_START;
      endcase

      if (take && marker) begin
        case (value)
          MARK_START: begin
            dict_valid <= 1'b0;
            load_running <= 1'b1;
            reload_draining <= 1'b1;
            drain_wait <= '1;
            region <= HEADER;
            at <= '0;
            state <= DRAIN;
          end
          MARK_ACCEPT: begin
            dict_valid <= 1'b1;
            load_running <= 1'b0;
            state <= WAIT_START;
          end
          MARK_OFF: begin
            dict_valid <= 1'b0;
            load_running <= 1'b0;
            state <= WAIT_START;
          end
          default: ;
        endcase
      end
    end

endmodule
