// APB3 slave with the pclk side of the register bridge and the status synchronizer.

module frd_apb (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        core_in_reset,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_addr,      // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        br_req,
  output logic        br_write,
  output logic [11:2] br_addr,
  output logic [31:0] br_wdata,
  input  logic        br_ack,
  input  logic [31:0] br_rdata,
  output logic        st_req,
  output logic [4:0]  st_mask,
  input  logic        st_ack,
  input  logic [31:0] st_word
);

  localparam logic [31:0] ID_VALUE = 32'h4652_4431;

  logic        br_ack_sync;
  logic        st_ack_sync;
  logic        sel_id;
  logic        sel_status;
  logic        sel_core;
  logic        start;
  logic        start_core;
  logic        start_status_write;
  logic        start_wait;
  logic        start_error;
  logic        br_busy;             // core register access waits on the bridge
  logic        br_launch;
  logic        br_done;
  logic        br_abort;
  logic        st_loaded;           // st_mask loaded, request rises next cycle
  logic        st_carry;            // the round in flight carries the pending write's mask
  logic        st_idle;
  logic        st_return;
  logic        st_write_pending;
  logic        st_write_done;
  logic        st_write_abort;
  logic [31:0] shadow;
  logic [31:0] read_value;

  // ACKNOWLEDGE SYNCHRONIZERS
  frd_sync u_br_ack_sync (
    .clk (pclk),
    .d   (br_ack),
    .q   (br_ack_sync)
  );

  frd_sync u_st_ack_sync (
    .clk (pclk),
    .d   (st_ack),
    .q   (st_ack_sync)
  );

  // ADDRESS DECODE
  assign sel_id = apb_addr[11:2] == 10'h000;
  assign sel_status = apb_addr[11:2] == 10'h003;
  assign sel_core = apb_addr[11] || apb_addr[11:2] == 10'h001 || apb_addr[11:2] == 10'h002;

  // TRANSFER START
  // A transfer starts in its setup phase, or in its first access cycle after an APB reset
  // that covered the setup phase. Nothing starts during the reset, so the bridge registers
  // hold their value through it, and nothing starts in the completing cycle.
  assign start = presetn_sync && apb_sel && !(apb_enable && apb_ready)
                 && !br_busy && !st_write_pending;
  assign start_core = start && sel_core;
  assign start_status_write = start && sel_status && apb_write;
  assign start_wait = (start_core || start_status_write) && !core_in_reset;
  assign start_error = (start_core || start_status_write) && core_in_reset;

  // BRIDGE
  assign br_launch = br_busy && !br_req && !br_ack_sync && !core_in_reset;
  assign br_done = br_busy && br_req && br_ack_sync && !core_in_reset;
  assign br_abort = br_busy && core_in_reset;

  // No reset clears these, so an APB reset cannot change them under a request in flight.
  always_ff @(posedge pclk) begin
    if (start_core && !core_in_reset) begin
      br_write <= apb_write;
      br_addr <= apb_addr[11:2];
      br_wdata <= apb_wdata;
    end
  end

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      br_busy <= 1'b0;
      br_req <= 1'b0;
    end else begin
      if (start_core && !core_in_reset)
        br_busy <= 1'b1;
      else if (br_done || br_abort)
        br_busy <= 1'b0;

      if (br_launch)
        br_req <= 1'b1;
      else if (br_done || br_abort)
        br_req <= 1'b0;
    end
  end

  // STATUS ROUND TRIP
  // The mask is loaded one cycle before the request rises and, like the bridge registers,
  // has no reset. The master holds PWDATA for the whole access phase, so the pending
  // write's mask is taken from the pins.
  assign st_idle = !st_req && !st_loaded && !st_ack_sync && !core_in_reset;
  assign st_return = st_req && st_ack_sync && !core_in_reset;
  assign st_write_done = st_return && st_carry;
  assign st_write_abort = st_write_pending && core_in_reset;

  always_ff @(posedge pclk) begin
    if (st_idle)
      st_mask <= st_write_pending ? apb_wdata[4:0] : 5'b0;
  end

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      st_loaded <= 1'b0;
      st_req <= 1'b0;
      st_carry <= 1'b0;
      st_write_pending <= 1'b0;
      shadow <= '0;
    end else begin
      st_loaded <= st_idle;
      st_req <= (st_loaded || (st_req && !st_ack_sync)) && !core_in_reset;

      if (st_idle)
        st_carry <= st_write_pending;

      if (start_status_write && !core_in_reset)
        st_write_pending <= 1'b1;
      else if (st_write_done || st_write_abort)
        st_write_pending <= 1'b0;

      if (core_in_reset)
        shadow <= '0;
      else if (st_return)
        shadow <= st_word;
    end
  end

  // RESPONSE
  always_comb begin
    read_value = '0;
    if (br_done && !br_write)
      read_value = br_rdata;
    else if (start && !apb_write && sel_id)
      read_value = ID_VALUE;
    else if (start && !apb_write && sel_status)
      read_value = shadow;
  end

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= (start && !start_wait) || br_done || br_abort || st_write_done || st_write_abort;
      apb_slverr <= start_error || br_abort || st_write_abort;
      apb_rdata <= read_value;
    end
  end

endmodule
