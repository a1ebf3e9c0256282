// APB slave
module top_apb (
  input  logic pclk,
  input  logic apb_reset_n,
  input  logic scan_en,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic request,
  output logic [15:0] hold_address,
  output logic hold_write,
  output logic [3:0] hold_strobe,
  output logic [31:0] hold_wdata,
  input  logic acknowledge,
  input  logic [31:0] response_data,
  input  logic response_error,
  input  logic core_reset_done,
  input  logic core_irq,
  output logic irq
);

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;
  localparam logic [31:0] ID_VALUE = 32'h5249_4501;

  logic acknowledge_sync;
  logic core_running;
  logic start;
  logic waiting;
  logic fresh;
  logic local_access;
  logic [31:0] local_data;
  logic raise;
  logic hold_clk;

  // Synchronize acknowledge
  // It reads 1 through an APB reset, so that a request is raised only after a
  // real low acknowledge shows the core idle.
  rie_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk  (pclk),
    .rst_n(apb_reset_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // Synchronize core reset state
  // It has no reset, so it is valid at the first access after an APB reset.
  rie_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_core_reset_status_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (core_reset_done),
    .q    (core_running)
  );

  // Synchronize interrupt
  rie_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_irq_sync (
    .clk  (pclk),
    .rst_n(apb_reset_n),
    .d    (core_irq),
    .q    (irq)
  );

  // Start in the setup phase
  // An access that waits for the previous acknowledge to fall is started again in each access-phase cycle until its request rises. The first access after a reset may also start in its access phase, since its setup phase can fall in the cycles in which the reset synchronizer still holds this side.
  assign start = apb_psel && (!apb_penable || waiting || fresh) && !apb_pready && !request;

  // Decode local registers
  assign local_access = (apb_paddr == ID_ADDRESS) || (apb_paddr == STATUS_ADDRESS);

  always_comb begin
    local_data = 32'd0;
    if (apb_paddr == ID_ADDRESS) begin
      local_data = ID_VALUE;
    end else if (apb_paddr == STATUS_ADDRESS) begin
      local_data[0] = !core_running;
    end
  end

  // Raise a request only while the acknowledge is low
  assign raise = start && !local_access && core_running && !acknowledge_sync;

  // Hold the access for the core
  // These registers have no reset, so an APB reset cannot change an access
  // that the core may be taking. They load only when a request is raised.
  rie_clock_gate u_hold_gate (
    .clk        (pclk),
    .enable     (raise),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= apb_paddr;
    hold_write <= apb_pwrite;
    hold_strobe <= apb_pstrb;
    hold_wdata <= apb_pwdata;
  end

  // Run the transfer
  always_ff @(posedge pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      waiting <= 1'b0;
      fresh <= 1'b1;
    end else begin
      waiting <= start && !local_access && core_running && acknowledge_sync;
      if (start || !apb_psel) begin
        fresh <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (request) begin
      if (!core_running) begin
        request <= 1'b0;
        apb_pready <= apb_psel;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
        apb_pready <= apb_psel;
        apb_pslverr <= response_error;
        apb_prdata <= response_data;
      end
    end else if (start && local_access) begin
      apb_pready <= 1'b1;
      apb_pslverr <= apb_pwrite;
      apb_prdata <= apb_pwrite ? 32'd0 : local_data;
    end else if (start && !core_running) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata <= 32'd0;
    end else if (raise) begin
      request <= 1'b1;
    end else begin
      apb_pready <= 1'b0;
    end
  end

endmodule
