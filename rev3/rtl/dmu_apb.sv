// APB3 register file and the pclk side of the configuration and status crossings.
module dmu_apb
  import dmu_pkg::*;
(
  input  logic                        pclk,
  input  logic                        presetn,

  // APB3
  input  logic [11:0]                 apb_paddr,
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,
  output logic                        irq,

  // CONFIGURATION TRANSFER
  output logic                        xfer_enable,
  output logic [11:0]                 xfer_width,
  output logic [11:0]                 xfer_height,
  output logic [NUM_PLANES-1:0][9:0]  xfer_level,
  output logic [NUM_PLANES-2:0][15:0] xfer_recip,
  output logic                        commit_req,
  input  logic                        commit_ack,    // clk domain

  // FLAG CLEAR
  output logic [4:0]                  clear_mask,
  output logic                        clear_req,
  input  logic                        clear_ack,     // clk domain

  // CORE STATUS (clk domain)
  input  logic [4:0]                  core_flags,
  input  logic                        core_loaded,
  input  logic                        core_valid,
  input  logic                        core_up,
  input  logic [7:0]                  drop_gray,
  input  logic [7:0]                  late_gray
);

  localparam int P = NUM_PLANES;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_WIDTH = 12'h004;
  localparam logic [11:0] ADDR_HEIGHT = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h018;
  localparam logic [11:0] ADDR_LEVEL = 12'h040;
  localparam logic [11:0] ADDR_RECIP = 12'h080;

  // RESET
  logic rst_n_local;

  always_ff @(posedge pclk) begin
    rst_n_local <= presetn;
  end

  // SYNCHRONIZERS FROM THE CORE
  logic       commit_ack_sync;
  logic       clear_ack_sync;
  logic [4:0] flags_sync;
  logic       loaded_sync;
  logic       valid_sync;
  logic       core_up_sync;
  logic [7:0] drop_gray_sync;
  logic [7:0] late_gray_sync;

  dmu_sync u_commit_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n_local),
    .in    (commit_ack),
    .out   (commit_ack_sync)
  );

  dmu_sync u_clear_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n_local),
    .in    (clear_ack),
    .out   (clear_ack_sync)
  );

  dmu_sync u_loaded_sync (
    .clk   (pclk),
    .rst_n (rst_n_local),
    .in    (core_loaded),
    .out   (loaded_sync)
  );

  dmu_sync u_valid_sync (
    .clk   (pclk),
    .rst_n (rst_n_local),
    .in    (core_valid),
    .out   (valid_sync)
  );

  dmu_sync u_core_up_sync (
    .clk   (pclk),
    .rst_n (rst_n_local),
    .in    (core_up),
    .out   (core_up_sync)
  );

  for (genvar i = 0; i < 5; i++) begin : g_flag_sync
    dmu_sync u_sync (
      .clk   (pclk),
      .rst_n (rst_n_local),
      .in    (core_flags[i]),
      .out   (flags_sync[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_drop_sync
    dmu_sync u_sync (
      .clk   (pclk),
      .rst_n (rst_n_local),
      .in    (drop_gray[i]),
      .out   (drop_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_late_sync
    dmu_sync u_sync (
      .clk   (pclk),
      .rst_n (rst_n_local),
      .in    (late_gray[i]),
      .out   (late_gray_sync[i])
    );
  end

  // COUNTS FROM GRAY
  logic [7:0] drop_count;
  logic [7:0] late_count;

  for (genvar i = 0; i < 8; i++) begin : g_drop_count
    assign drop_count[i] = ^drop_gray_sync[7:i];
  end

  for (genvar i = 0; i < 8; i++) begin : g_late_count
    assign late_count[i] = ^late_gray_sync[7:i];
  end

  // ACCESS PHASES
  logic write_access;
  logic setup_phase;

  assign write_access = apb_psel && apb_penable && apb_pready && apb_pwrite;
  assign setup_phase = apb_psel && !(apb_penable && apb_pready);

  // SHADOW REGISTERS
  logic                ctrl_enable;
  logic [11:0]         shadow_width;
  logic [11:0]         shadow_height;
  logic [P-1:0][9:0]   shadow_level;
  logic [P-2:0][15:0]  shadow_recip;
  logic [4:0]          irq_enable;
  logic                irq_enable_loaded;     // IRQ_ENABLE[8], LOADED as a source

  always_ff @(posedge pclk) begin
    if (!rst_n_local) begin
      ctrl_enable <= 1'b0;
      shadow_width <= 12'(MAX_WIDTH);
      shadow_height <= 12'(MAX_HEIGHT);
      shadow_level <= '0;
      shadow_recip <= '0;
      irq_enable <= '0;
      irq_enable_loaded <= 1'b0;
    end else if (write_access) begin
      if (apb_paddr == ADDR_CTRL) begin
        ctrl_enable <= apb_pwdata[0];
      end
      if (apb_paddr == ADDR_WIDTH) begin
        shadow_width <= apb_pwdata[11:0];
      end
      if (apb_paddr == ADDR_HEIGHT) begin
        shadow_height <= apb_pwdata[11:0];
      end
      if (apb_paddr == ADDR_IRQ_ENABLE) begin
        irq_enable <= apb_pwdata[4:0];
        irq_enable_loaded <= apb_pwdata[8];
      end
      for (int p = 0; p < P; p++) begin
        if (apb_paddr == ADDR_LEVEL + 12'(4 * p)) begin
          shadow_level[p] <= apb_pwdata[9:0];
        end
      end
      for (int p = 0; p < P - 1; p++) begin
        if (apb_paddr == ADDR_RECIP + 12'(4 * p)) begin
          shadow_recip[p] <= apb_pwdata[15:0];
        end
      end
    end
  end

  // COMMIT HANDSHAKE
  // The request is a level that idles low, so an APB reset alone can never look like a new commit.
  logic commit_write;
  logic busy;
  logic start_commit;
  logic committed;
  logic resend;
  logic core_up_seen;

  assign commit_write = write_access && apb_paddr == ADDR_COMMIT && apb_pwdata[0];
  assign busy = commit_req || commit_ack_sync || resend;
  assign start_commit = commit_write && !busy;

  always_ff @(posedge pclk) begin
    if (!rst_n_local) begin
      commit_req <= 1'b0;
      committed <= 1'b0;
      resend <= 1'b0;
      core_up_seen <= 1'b0;
    end else begin
      core_up_seen <= core_up_sync;
      if (start_commit) begin
        commit_req <= 1'b1;
        committed <= 1'b1;
      end else if (resend && !commit_req && !commit_ack_sync) begin
        commit_req <= 1'b1;
        resend <= 1'b0;
      end else if (commit_req && commit_ack_sync) begin
        commit_req <= 1'b0;
      end

      // A core reset loses the set, so send the held copy again once the core is back.
      // A request still high when the core returns is taken by it and needs no resend.
      if (core_up_sync && !core_up_seen && committed && !commit_req && !start_commit) begin
        resend <= 1'b1;
      end
    end
  end

  // TRANSFER REGISTER
  always_ff @(posedge pclk) begin
    if (!rst_n_local) begin
      xfer_enable <= 1'b0;
      xfer_width <= 12'(MAX_WIDTH);
      xfer_height <= 12'(MAX_HEIGHT);
      xfer_level <= '0;
      xfer_recip <= '0;
    end else if (start_commit) begin
      xfer_enable <= ctrl_enable;
      xfer_width <= shadow_width;
      xfer_height <= shadow_height;
      xfer_level <= shadow_level;
      xfer_recip <= shadow_recip;
    end
  end

  // CLEAR HANDSHAKE
  // Ones written while a clear is in flight collect here and go out with the next request.
  logic [4:0] clear_written;
  logic [4:0] clear_pending;
  logic [4:0] clear_wanted;
  logic       clear_idle;
  logic       clearing;

  assign clear_written = (write_access && apb_paddr == ADDR_STATUS) ? apb_pwdata[4:0] : 5'b0;
  assign clear_wanted = clear_pending | clear_written;
  assign clear_idle = !clear_req && !clear_ack_sync;
  assign clearing = clear_req || clear_ack_sync || clear_pending != 5'b0;

  always_ff @(posedge pclk) begin
    if (!rst_n_local) begin
      clear_req <= 1'b0;
      clear_mask <= '0;
      clear_pending <= '0;
    end else if (clear_idle && clear_wanted != 5'b0) begin
      clear_req <= 1'b1;
      clear_mask <= clear_wanted;
      clear_pending <= '0;
    end else begin
      clear_pending <= clear_wanted;
      if (clear_req && clear_ack_sync) begin
        clear_req <= 1'b0;
      end
    end
  end

  // READ DECODE
  logic [31:0] read_value;
  logic        mapped;

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    case (apb_paddr)
      ADDR_CTRL: begin
        read_value[0] = ctrl_enable;
      end
      ADDR_WIDTH: begin
        read_value[11:0] = shadow_width;
      end
      ADDR_HEIGHT: begin
        read_value[11:0] = shadow_height;
      end
      ADDR_COMMIT: begin
        read_value[0] = busy;
        read_value[1] = valid_sync;
        read_value[2] = core_up_sync;
      end
      ADDR_STATUS: begin
        read_value[4:0] = flags_sync;
        read_value[8] = loaded_sync;
        read_value[16] = clearing;
      end
      ADDR_IRQ_ENABLE: begin
        read_value[4:0] = irq_enable;
        read_value[8] = irq_enable_loaded;
      end
      ADDR_DROP_COUNT: begin
        read_value[7:0] = drop_count;
        read_value[15:8] = late_count;
      end
      default: begin
        mapped = 1'b0;
        for (int p = 0; p < P; p++) begin
          if (apb_paddr == ADDR_LEVEL + 12'(4 * p)) begin
            mapped = 1'b1;
            read_value[9:0] = shadow_level[p];
          end
        end
        for (int p = 0; p < P - 1; p++) begin
          if (apb_paddr == ADDR_RECIP + 12'(4 * p)) begin
            mapped = 1'b1;
            read_value[15:0] = shadow_recip[p];
          end
        end
      end
    endcase
  end

  // APB RESPONSE
  // Response registers are loaded in the setup cycle, so they are valid throughout the access cycle.
  always_ff @(posedge pclk) begin
    if (!rst_n_local) begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      irq <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      apb_pslverr <= setup_phase && !mapped;
      if (setup_phase) begin
        apb_prdata <= read_value;
      end
      irq <= (flags_sync & irq_enable) != 5'b0 || (loaded_sync && irq_enable_loaded);
    end
  end

endmodule
