// Register file and APB crossing

module apb_regs
  import xcopy_pkg::*;
(
  input  logic          apb_clk,
  input  logic          apb_rst_n,
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,

  // APB
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [11:0]   paddr,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,

  // configuration, core_clk
  output logic [15:0]   copy_limit,
  output logic [15:0]   timer_prescale,
  output logic [15:0]   token_timeout,
  output target_entry_t [TARGETS-1:0] designators,

  // status and events, core_clk
  input  logic          dropped_completion,
  input  logic          dropped_packet,
  input  logic          retired,
  input  logic          list_started,
  input  logic [6:0]    tags_in_use,
  input  logic [3:0]    credits_free,
  input  logic [6:0]    ring_used,
  input  logic [6:0]    tokens_valid
);

  localparam logic [31:0] BLOCK_ID = 32'h5843_5031;

  // crossing between the domains
  logic        request;
  logic        acknowledge;
  logic [6:0]  hold_address;
  logic        hold_write;
  logic [31:0] hold_data;
  logic [31:0] read_hold;
  logic        refused_hold;

  // apb_clk domain
  logic        acknowledge_seen;
  logic        core_running_seen;
  logic        core_in_reset;
  logic        ready;
  logic        access;
  logic        local_register;
  logic        core_register;
  logic        start;

  sync_bit u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_bit u_core_reset_sync (
    .clk      (apb_clk),
    .data_in  (core_rst_n),
    .data_out (core_running_seen)
  );

  assign core_in_reset = !core_running_seen;

  // decode the access
  assign access = psel && penable && !ready;
  assign local_register = paddr[11:3] == 9'd0;

  always_comb begin
    if (paddr[11:8] == 4'h1) begin
      core_register = 1'b1;
    end else if (paddr[11:6] == 6'd0) begin
      case (paddr[5:2])
        4'h4, 4'h5, 4'h6, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC: core_register = 1'b1;
        default: core_register = 1'b0;
      endcase
    end else begin
      core_register = 1'b0;
    end
  end

  // A core access starts only once the previous handshake is idle.
  assign start = access && core_register && !core_in_reset && !request && !acknowledge_seen;

  // Every access ends a cycle after its decision, so each has a wait state.
  // A core access cut by a core reset ends with an error and drops its
  // request, so the handshake is idle again when the core leaves reset.
  // A reset too short for the synchronizer to catch is reported by the core
  // side, which refuses the request it finds waiting when it leaves reset.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      ready <= 1'b0;
      pslverr <= 1'b0;
    end else if (request) begin
      request <= !(core_in_reset || acknowledge_seen);
      ready <= core_in_reset || acknowledge_seen;
      pslverr <= core_in_reset || (acknowledge_seen && refused_hold);
    end else begin
      request <= start;
      ready <= access && (!core_register || core_in_reset);
      pslverr <= access && !local_register && (!core_register || core_in_reset);
    end
  end

  assign pready = ready && apb_rst_n;

  // read data
  always_ff @(posedge apb_clk) begin
    if (request && acknowledge_seen) begin
      prdata <= read_hold;
    end else if (access && !request) begin
      prdata <= paddr[2] ? {31'd0, core_in_reset} : BLOCK_ID;
    end
  end

  // Hold the access for the core side, which reads it only after it sees
  // the request through its synchronizer.
  always_ff @(posedge apb_clk) begin
    if (start) begin
      hold_address <= paddr[8:2];
      hold_write <= pwrite;
      hold_data <= pwdata;
    end
  end

  // core_clk domain
  logic        request_seen;
  logic        answer;
  logic        refusing;
  logic        perform;
  logic        write_strobe;
  logic        table_access;
  logic        config_write;
  logic        clear_completions;
  logic        clear_packets;
  logic        clear_retired;
  logic        clear_lists;
  logic        config_clock;
  logic [15:0] completions_dropped;
  logic [15:0] packets_dropped;
  logic [31:0] segments_retired;
  logic [31:0] lists_received;
  logic [31:0] occupancy;
  logic [31:0] table_words [TARGETS * 4];
  logic [31:0] read_value;

  sync_bit u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // four-phase acknowledge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // Refuse a request that was already up when the core left reset, since
  // the APB side may not have seen the reset and the access was cut by it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      refusing <= 1'b1;
    end else if (!request_seen) begin
      refusing <= 1'b0;
    end
  end

  assign answer = request_seen && !acknowledge;

  // Hold the outcome with the acknowledge, like the read data
  always_ff @(posedge core_clk) begin
    if (answer) begin
      refused_hold <= refusing;
    end
  end

  // The APB side has already rejected unlisted addresses, so the core side
  // decodes only the address bits that tell the listed registers apart.
  assign perform = answer && !refusing;
  assign write_strobe = perform && hold_write;
  assign table_access = hold_address[6];
  assign config_write = write_strobe && !table_access && hold_address[3:2] == 2'b01;
  assign clear_completions = write_strobe && !table_access && hold_address[3:0] == 4'h8;
  assign clear_packets = write_strobe && !table_access && hold_address[3:0] == 4'h9;
  assign clear_retired = write_strobe && !table_access && hold_address[3:0] == 4'hA;
  assign clear_lists = write_strobe && !table_access && hold_address[3:0] == 4'hB;

  // configuration registers
  clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (!core_rst_n || config_write),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!core_rst_n) begin
      copy_limit <= 16'h00FF;
      timer_prescale <= 16'h3FFF;
      token_timeout <= 16'h0400;
    end else begin
      case (hold_address[1:0])
        2'd0: copy_limit <= hold_data[15:0];
        2'd1: timer_prescale <= hold_data[15:0];
        default: token_timeout <= hold_data[15:0];
      endcase
    end
  end

  // designator table, one clock gate for each entry
  for (genvar index = 0; index < TARGETS; index++) begin : g_target
    logic          entry_clock;
    target_entry_t entry;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (!core_rst_n || (write_strobe && table_access && hold_address[5:2] == index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!core_rst_n) begin
        entry <= '0;
      end else begin
        case (hold_address[1:0])
          2'd0: entry.designator[63:32] <= hold_data;
          2'd1: entry.designator[31:0] <= hold_data;
          2'd2: entry.nsid <= hold_data;
          default: begin
            entry.drive <= hold_data[3:0];
            entry.valid <= hold_data[31];
          end
        endcase
      end
    end

    assign designators[index] = entry;
    assign table_words[index * 4] = entry.designator[63:32];
    assign table_words[index * 4 + 1] = entry.designator[31:0];
    assign table_words[index * 4 + 2] = entry.nsid;
    assign table_words[index * 4 + 3] = {entry.valid, 27'd0, entry.drive};
  end

  // Counters clear on a write, which wins over an event in the same cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear_completions) begin
      completions_dropped <= 16'd0;
    end else if (dropped_completion && completions_dropped != 16'hFFFF) begin
      completions_dropped <= completions_dropped + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear_packets) begin
      packets_dropped <= 16'd0;
    end else if (dropped_packet && packets_dropped != 16'hFFFF) begin
      packets_dropped <= packets_dropped + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear_retired) begin
      segments_retired <= 32'd0;
    end else if (retired) begin
      segments_retired <= segments_retired + 32'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear_lists) begin
      lists_received <= 32'd0;
    end else if (list_started) begin
      lists_received <= lists_received + 32'd1;
    end
  end

  assign occupancy = {1'b0, tokens_valid, 1'b0, ring_used, 4'd0, credits_free, 1'b0, tags_in_use};

  // read multiplexer
  always_comb begin
    if (table_access) begin
      read_value = table_words[hold_address[5:0]];
    end else begin
      case (hold_address[3:0])
        4'h4: read_value = {16'd0, copy_limit};
        4'h5: read_value = {16'd0, timer_prescale};
        4'h6: read_value = {16'd0, token_timeout};
        4'h8: read_value = {16'd0, completions_dropped};
        4'h9: read_value = {16'd0, packets_dropped};
        4'hA: read_value = segments_retired;
        4'hB: read_value = lists_received;
        default: read_value = occupancy;
      endcase
    end
  end

  // Capture the read data with the acknowledge, and hold it until the next
  // request, so the APB side can take it after its synchronizer.
  always_ff @(posedge core_clk) begin
    if (perform) begin
      read_hold <= read_value;
    end
  end

endmodule
