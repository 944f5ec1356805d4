module reg_bank
  import montero_pkg::*;
#(
  parameter int ENGINES = 8,
  localparam int SNAPSHOTS = 2 + PORTS
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       access_start,
  input  logic                       access_write,
  input  logic [15:0]                access_addr,
  input  logic [31:0]                access_wdata,
  input  logic                       access_commit,
  output logic [1:0]                 access_status,
  output logic [31:0]                access_rdata,

  input  logic                       eng_in_reset,
  input  logic                       tx_in_reset,
  input  logic [PORTS-1:0]           rx_in_reset,
  input  logic                       pll0_locked,
  input  logic                       pll1_locked,
  input  logic [PORTS-1:0]           rx_clock_present,
  input  logic                       reload_draining,
  input  logic [PORTS-1:0]           phy_interrupt,
  input  logic [1:0]                 dict_state,
  input  logic                       load_done,
  input  logic                       load_failed,
  input  logic [7:0]                 load_status,

  output logic [SNAPSHOTS-1:0]       snap_load,
  output logic [3:0]                 snap_group,
  output logic [2:0]                 snap_member,
  output logic [SNAPSHOTS-1:0]       snap_req,
  input  logic [SNAPSHOTS-1:0]       snap_idle,
  input  logic [SNAPSHOTS-1:0]       snap_ack,
  output logic [2:0]                 read_source,

  output logic                       eng_reset,
  output logic                       tx_reset,
  output logic [PORTS-1:0]           port_enable,
  output logic                       reload_request,
  output logic [31:0]                job_timeout,
  output logic                       job_timeout_update,
  output logic [31:0]                drain_timeout,
  output logic                       drain_timeout_update,
  output logic [PORTS-1:0][47:0]     port_mac,
  output logic [PORTS-1:0]           port_mac_update,
  output logic [PORTS-1:0]           phy_reset,
  output logic                       irq,

  output logic                       mdio_start,
  output logic                       mdio_bus,
  output logic                       mdio_read,
  output logic [4:0]                 mdio_phy,
  output logic [4:0]                 mdio_register,
  output logic [15:0]                mdio_write_data,
  input  logic                       mdio_done,
  input  logic [15:0]                mdio_read_data,

  output logic                       flash_cmd_write,
  output logic                       flash_addr_write,
  output logic                       flash_data_write,
  output logic                       flash_data_fetch,
  output logic                       flash_data_done
);

  localparam logic [31:0] ID_VALUE = 32'h4D42_0001;
  localparam logic [31:0] JOB_TIMEOUT_RESET = 32'd2000;
  localparam logic [31:0] DRAIN_TIMEOUT_DEFAULT = 32'd20000;
  localparam int SNAP_ENG = 0;
  localparam int SNAP_TX = 1;
  localparam int SNAP_RX = 2;
  localparam logic [3:0] DISPATCH_GROUP = 4'(ENGINES);
  localparam logic [3:0] CAUSE_GROUP = 4'(ENGINES + 1);
  localparam logic [3:0] LANE_GROUP = 4'(ENGINES + 2);
  localparam logic [2:0] REGISTER_SOURCE = 3'(SNAPSHOTS);
  localparam logic [2:0] WINDOW_SOURCE = 3'(SNAPSHOTS + 1);

  typedef enum logic [3:0] {
    REG_NONE,
    REG_ID,
    REG_CONTROL,
    REG_STATUS,
    REG_JOB_TIMEOUT,
    REG_IRQ_STATUS,
    REG_IRQ_ENABLE,
    REG_LOAD_STATUS,
    REG_MDIO_CMD,
    REG_MDIO_DATA,
    REG_PHY_CONTROL,
    REG_MAC_HI,
    REG_MAC_LO,
    REG_COUNTER,
    REG_DRAIN_TIMEOUT,
    REG_WINDOW
  } reg_t;

  // address decode
  // A counter is named by its domain, its group in that domain (an engine, the dispatcher's port or
  // cause counters, the lane states, a port's transmit counters) and its member in the group.
  reg_t kind;
  logic [1:0] port;
  logic [2:0] snap_domain;
  logic [3:0] group;
  logic [2:0] member;
  logic in_reset;

  always_comb begin
    kind = REG_NONE;
    port = access_addr[7:6];
    snap_domain = 3'(SNAP_ENG);
    group = '0;
    member = '0;
    in_reset = 1'b0;

    if (access_addr[15:8] == 8'h00 && access_addr[1:0] == 2'b00) begin
      case (access_addr[7:2])
        6'h00: kind = REG_ID;
        6'h01: kind = REG_CONTROL;
        6'h02: kind = REG_STATUS;
        6'h03: begin
          kind = REG_JOB_TIMEOUT;
          in_reset = eng_in_reset;
        end
        6'h04: kind = REG_IRQ_STATUS;
        6'h05: kind = REG_IRQ_ENABLE;
        6'h06: kind = REG_LOAD_STATUS;
        6'h07: begin
          kind = REG_DRAIN_TIMEOUT;
          in_reset = eng_in_reset;
        end
        6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F: begin
          kind = REG_COUNTER;
          snap_domain = 3'(SNAP_ENG);
          group = CAUSE_GROUP;
          member = access_addr[5:2] == 4'hB ? 3'd4 : 3'(access_addr[3:2]);
          in_reset = eng_in_reset;
        end
        6'h08: kind = REG_MDIO_CMD;
        6'h09: kind = REG_MDIO_DATA;
        6'h0A: kind = REG_PHY_CONTROL;
        6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16, 6'h17: kind = REG_WINDOW;
        default: ;
      endcase
    end

    if (access_addr[15:8] == 8'h01 && access_addr[1:0] == 2'b00) begin
      case (access_addr[5:2])
        4'd0: kind = REG_MAC_HI;
        4'd1: kind = REG_MAC_LO;
        4'd2, 4'd3, 4'd4, 4'd5, 4'd12: begin
          kind = REG_COUNTER;
          snap_domain = 3'(SNAP_RX) + 3'(port);
          member = access_addr[5:2] == 4'd12 ? 3'd4 : 3'(access_addr[5:2] - 4'd2);
          in_reset = rx_in_reset[port];
        end
        4'd6, 4'd7, 4'd8: begin
          kind = REG_COUNTER;
          snap_domain = 3'(SNAP_TX);
          group = 4'(port);
          member = 3'(access_addr[5:2] - 4'd6);
          in_reset = tx_in_reset;
        end
        4'd9: begin
          kind = REG_COUNTER;
          snap_domain = 3'(SNAP_ENG);
          group = LANE_GROUP;
          member = 3'(port);
          in_reset = eng_in_reset;
        end
        4'd10, 4'd11: begin
          kind = REG_COUNTER;
          snap_domain = 3'(SNAP_ENG);
          group = DISPATCH_GROUP;
          member = {access_addr[5:2] == 4'd11, port};
          in_reset = eng_in_reset;
        end
        default: ;
      endcase
    end

    if (access_addr[15:8] == 8'h04 && access_addr[1:0] == 2'b00 && access_addr[4:2] <= 3'd5 &&
        32'(access_addr[7:5]) < ENGINES) begin
      kind = REG_COUNTER;
      snap_domain = 3'(SNAP_ENG);
      group = 4'(access_addr[7:5]);
      member = access_addr[4:2];
      in_reset = eng_in_reset;
    end
  end

  // registers
  logic [PORTS-1:0][15:0] mac_hi;
  logic [PORTS-1:0][31:0] mac_lo;
  logic [5:0] irq_status, irq_enable;
  logic [PORTS-1:0] present_last;
  logic mdio_busy;
  logic [15:0] mdio_data;

  wire write = access_commit && access_write;
  wire [PORTS-1:0] clock_lost = present_last & ~rx_clock_present;
  wire [5:0] irq_set = {load_done && load_failed, load_done, clock_lost};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      eng_reset <= 1'b0;
      tx_reset <= 1'b0;
      port_enable <= '1;
      reload_request <= 1'b0;
      job_timeout <= JOB_TIMEOUT_RESET;
      job_timeout_update <= 1'b0;
      drain_timeout <= DRAIN_TIMEOUT_DEFAULT;
      drain_timeout_update <= 1'b0;
      for (int n = 0; n < PORTS; n++) begin
        mac_hi[n] <= 16'h0200;
        mac_lo[n] <= 32'(n);
      end
      port_mac_update <= '0;
      phy_reset <= '1;
      irq_status <= '0;
      irq_enable <= '0;
      present_last <= '0;
      irq <= 1'b0;
      mdio_start <= 1'b0;
      mdio_read <= 1'b0;
      mdio_bus <= 1'b0;
      mdio_phy <= '0;
      mdio_register <= '0;
      mdio_write_data <= '0;
      mdio_busy <= 1'b0;
      mdio_data <= '0;
    end else begin
      reload_request <= 1'b0;
      job_timeout_update <= 1'b0;
      drain_timeout_update <= 1'b0;
      port_mac_update <= '0;
      mdio_start <= 1'b0;
      present_last <= rx_clock_present;

      if (write) begin
        case (kind)
          REG_CONTROL: begin
            eng_reset <= access_wdata[0];
            tx_reset <= access_wdata[1];
            port_enable <= access_wdata[7:4];
            reload_request <= access_wdata[8];
          end
          REG_JOB_TIMEOUT: begin
            job_timeout <= access_wdata;
            job_timeout_update <= 1'b1;
          end
          REG_DRAIN_TIMEOUT: begin
            drain_timeout <= access_wdata;
            drain_timeout_update <= 1'b1;
          end
          REG_IRQ_ENABLE: irq_enable <= access_wdata[5:0];
          REG_MDIO_CMD:
            if (!mdio_busy) begin
              mdio_read <= access_wdata[30];
              mdio_bus <= access_wdata[28];
              mdio_phy <= access_wdata[25:21];
              mdio_register <= access_wdata[20:16];
              mdio_write_data <= access_wdata[15:0];
              if (access_wdata[31]) begin
                mdio_busy <= 1'b1;
                mdio_start <= 1'b1;
              end
            end
          REG_PHY_CONTROL: phy_reset <= access_wdata[3:0];
          REG_MAC_HI: begin
            mac_hi[port] <= access_wdata[15:0];
            port_mac_update[port] <= 1'b1;
          end
          REG_MAC_LO: begin
            mac_lo[port] <= access_wdata;
            port_mac_update[port] <= 1'b1;
          end
          default: ;
        endcase
      end

      // interrupts, a new event wins over a clear in the same cycle
      irq_status <= (irq_status & ~((write && kind == REG_IRQ_STATUS) ? access_wdata[5:0] : 6'd0)) |
                    irq_set;
      irq <= |(irq_status & irq_enable);

      if (mdio_busy && mdio_done) begin
        mdio_busy <= 1'b0;
        if (mdio_read)
          mdio_data <= mdio_read_data;
      end
    end

  for (genvar n = 0; n < PORTS; n++) begin : g_mac
    assign port_mac[n] = {mac_hi[n], mac_lo[n]};
  end

  // flash window, whose registers are read through their own source of the read mux
  wire window_access = kind == REG_WINDOW;

  assign flash_cmd_write = write && window_access && access_addr[4:2] == 3'd0;
  assign flash_addr_write = write && window_access && access_addr[4:2] == 3'd1;
  assign flash_data_write = write && window_access && access_addr[4:2] == 3'd2;
  assign flash_data_fetch = access_start && !access_write && window_access && access_addr[4:2] == 3'd2;
  assign flash_data_done = access_commit && !access_write && window_access && access_addr[4:2] == 3'd2;

  // counter snapshots
  // A request waits until the handshake of its domain is idle. The domain's select loads in that
  // cycle and the request rises with it, so the select is steady before the request leaves.
  logic [SNAPSHOTS-1:0] snap_target;
  logic [2:0] counter_source;
  logic snap_pending, snap_active, snap_done, window_read;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      snap_target <= '0;
      snap_group <= '0;
      snap_member <= '0;
      counter_source <= '0;
      snap_pending <= 1'b0;
      snap_active <= 1'b0;
      snap_done <= 1'b0;
      window_read <= 1'b0;
    end else if (access_start) begin
      snap_target <= SNAPSHOTS'(1) << snap_domain;
      snap_group <= group;
      snap_member <= member;
      counter_source <= snap_domain;
      snap_pending <= kind == REG_COUNTER && !access_write;
      snap_active <= 1'b0;
      snap_done <= 1'b0;
      window_read <= window_access;
    end else if (snap_pending) begin
      if (|(snap_idle & snap_target)) begin
        snap_pending <= 1'b0;
        snap_active <= 1'b1;
      end
    end else if (snap_active && |(snap_ack & snap_target)) begin
      snap_active <= 1'b0;
      snap_done <= 1'b1;
    end

  // The read mux shows the plain registers (access_rdata, zero for a counter) until the snapshot is
  // done, and the domain's shadow after that.
  assign read_source = snap_done ? counter_source : window_read ? WINDOW_SOURCE : REGISTER_SOURCE;

  for (genvar d = 0; d < SNAPSHOTS; d++) begin : g_req
    assign snap_load[d] = snap_pending && snap_idle[d] && snap_target[d];
    assign snap_req[d] = snap_active && snap_target[d];
  end

  // read data
  // Each readable register has a copy that is held at zero unless the register is addressed, so a
  // LUT4 ORs four copies and the slice muxes above pick the leaf. Registers with bits above 15 come
  // first, so those bits need two leaves, not five.
  localparam int COPY_TIMEOUT = 0;
  localparam int COPY_MDIO_CMD = 1;
  localparam int COPY_ID = 2;
  localparam int COPY_MAC_LO = 3;
  localparam int COPY_DRAIN_TIMEOUT = 7;
  localparam int COPY_STATUS = 8;
  localparam int COPY_IRQ_STATUS = 9;
  localparam int COPY_IRQ_ENABLE = 10;
  localparam int COPY_LOAD_STATUS = 11;
  localparam int COPY_MDIO_DATA = 12;
  localparam int COPY_PHY_CONTROL = 13;
  localparam int COPY_MAC_HI = 14;
  localparam int COPY_CONTROL = 18;
  localparam int COPIES = 19;

  logic [COPIES-1:0] next_keep, keep;
  logic [2:0] next_leaf, register_leaf;
  logic [COPIES-1:0][31:0] value, copy;
  logic [4:0][3:0][31:0] members;

  always_comb begin
    next_keep = '0;
    case (kind)
      REG_ID: next_keep[COPY_ID] = 1'b1;
      REG_CONTROL: next_keep[COPY_CONTROL] = 1'b1;
      REG_STATUS: next_keep[COPY_STATUS] = 1'b1;
      REG_JOB_TIMEOUT: next_keep[COPY_TIMEOUT] = 1'b1;
      REG_DRAIN_TIMEOUT: next_keep[COPY_DRAIN_TIMEOUT] = 1'b1;
      REG_IRQ_STATUS: next_keep[COPY_IRQ_STATUS] = 1'b1;
      REG_IRQ_ENABLE: next_keep[COPY_IRQ_ENABLE] = 1'b1;
      REG_LOAD_STATUS: next_keep[COPY_LOAD_STATUS] = 1'b1;
      REG_MDIO_CMD: next_keep[COPY_MDIO_CMD] = 1'b1;
      REG_MDIO_DATA: next_keep[COPY_MDIO_DATA] = 1'b1;
      REG_PHY_CONTROL: next_keep[COPY_PHY_CONTROL] = 1'b1;
      REG_MAC_HI: next_keep[COPY_MAC_HI + 32'(port)] = 1'b1;
      REG_MAC_LO: next_keep[COPY_MAC_LO + 32'(port)] = 1'b1;
      default: ;
    endcase
  end

  always_comb begin
    next_leaf = '0;
    for (int m = 0; m < COPIES; m++)
      if (next_keep[m])
        next_leaf = 3'(m / 4);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      keep <= '0;
      register_leaf <= '0;
    end else begin
      keep <= next_keep;
      register_leaf <= next_leaf;
    end

  wire [31:0] status_value = {16'd0, eng_in_reset, tx_in_reset, 1'b0, |rx_in_reset, 2'd0, pll1_locked,
                              pll0_locked, rx_clock_present, 1'b0, reload_draining, dict_state};

  always_comb begin
    value = '0;
    value[COPY_TIMEOUT] = job_timeout;
    value[COPY_DRAIN_TIMEOUT] = drain_timeout;
    value[COPY_MDIO_CMD] = {mdio_busy, mdio_read, 1'b0, mdio_bus, 2'd0, mdio_phy, mdio_register, mdio_write_data};
    value[COPY_ID] = ID_VALUE;
    value[COPY_CONTROL] = {24'd0, port_enable, 2'd0, tx_reset, eng_reset};
    value[COPY_STATUS] = status_value;
    value[COPY_IRQ_STATUS] = {26'd0, irq_status};
    value[COPY_IRQ_ENABLE] = {26'd0, irq_enable};
    value[COPY_LOAD_STATUS] = {24'd0, load_status};
    value[COPY_MDIO_DATA] = {16'd0, mdio_data};
    value[COPY_PHY_CONTROL] = {20'd0, phy_interrupt, 4'd0, phy_reset};
    for (int n = 0; n < PORTS; n++) begin
      value[COPY_MAC_LO + n] = mac_lo[n];
      value[COPY_MAC_HI + n] = {16'd0, mac_hi[n]};
    end
  end

  // The copy follows its register one cycle late while addressed. Every copy is cleared in the
  // cycle after the addressed register changes, by one LSR net for all of them, because a clear per
  // copy gave the placer 18 reset nets it could not legalise beside the counter shadows.
  logic copies_clear;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      copies_clear <= 1'b1;
    else
      copies_clear <= next_keep != keep;

  always_ff @(posedge clk)
    for (int m = 0; m < COPIES; m++)
      if (copies_clear)
        copy[m] <= '0;
      else if (keep[m])
        copy[m] <= value[m];

  for (genvar m = 0; m < 20; m++) begin : g_member
    if (m < COPIES) begin : g_copy
      assign members[m / 4][m % 4] = copy[m];
    end else begin : g_none
      assign members[m / 4][m % 4] = '0;
    end
  end

  for (genvar b = 0; b < 32; b++) begin : g_read_bit
    localparam int BIT_LEAVES = b < 16 ? 5 : 2;
    localparam int BIT_SELECT = $clog2(BIT_LEAVES);
    logic [BIT_LEAVES-1:0][3:0] bit_members;

    for (genvar l = 0; l < BIT_LEAVES; l++) begin : g_leaf
      for (genvar m = 0; m < 4; m++) begin : g_member
        assign bit_members[l][m] = members[l][m][b];
      end
    end

    ctl_gather_part #(.WIDTH(1), .LEAVES(BIT_LEAVES)) read_bit (
      .in(bit_members), .select(register_leaf[BIT_SELECT-1:0]), .out(access_rdata[b])
    );
  end

  // status
  always_ff @(posedge clk or posedge rst)
    if (rst)
      access_status <= 2'd0;
    else
      access_status <= kind == REG_NONE ? 2'd2 : in_reset ? 2'd1 : 2'd0;

endmodule
