module pcl_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  node_address,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        core_rst_n,

  output logic        write_request,
  input  logic        write_acknowledge,
  output logic        write_address,
  output logic        write_data,

  input  logic        snapshot_request,
  output logic        snapshot_acknowledge,
  input  logic [3:0]  snapshot_status,
  input  logic [63:0] snapshot_counts
);

  localparam logic [5:0] ID_ADDRESS = 6'h00;
  localparam logic [5:0] CONTROL_ADDRESS = 6'h01;
  localparam logic [5:0] STATUS_ADDRESS = 6'h02;
  localparam logic [5:0] ERRORS_ADDRESS = 6'h03;
  localparam logic [5:0] LAST_ADDRESS = 6'h0B;
  localparam logic [7:0] ID_VALUE = 8'hC6;

  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h03;
  localparam logic [7:0] STATUS_ERROR = 8'h05;

  // input register and byte position
  // both run through reset with no reset of their own, so that the node finds the start
  // of a burst even when its synchroniser releases one edge late
  logic       in_valid;
  logic [7:0] in_data;
  logic [2:0] position;

  always_ff @(posedge clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  always_ff @(posedge clk) begin
    if (!in_valid)
      position <= 3'd0;
    else if (position != 3'd4)
      position <= position + 3'd1;
  end

  logic first_byte;
  logic second_byte;
  logic third_byte;
  logic fourth_byte;

  assign first_byte = in_valid & (position == 3'd0);
  assign second_byte = in_valid & (position == 3'd1);
  assign third_byte = in_valid & (position == 3'd2);
  assign fourth_byte = in_valid & (position == 3'd3);

  // frame fields
  logic       addressed;
  logic [1:0] operation;
  logic [5:0] register_address;
  logic [3:0] frame_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      addressed <= 1'b0;
    else if (first_byte)
      addressed <= in_data == node_address;
  end

  always_ff @(posedge clk) begin
    if (second_byte) begin
      operation <= in_data[7:6];
      register_address <= in_data[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (third_byte)
      frame_data <= in_data[3:0];
  end

  // decode
  logic is_read;
  logic is_write;
  logic register_exists;
  logic writable;
  logic frame_error;
  logic read_only_write;
  logic core_write;

  assign is_read = operation == 2'd0;
  assign is_write = operation == 2'd1;
  assign register_exists = register_address <= LAST_ADDRESS;
  assign writable = (register_address == CONTROL_ADDRESS) | (register_address == ERRORS_ADDRESS);
  assign frame_error = ~(is_read | is_write) | ~register_exists;
  assign read_only_write = is_write & register_exists & ~writable;
  assign core_write = is_write & writable;

  // core state seen from the ring
  logic core_running;

  pcl_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // status copies
  logic       copy_request_sync;
  logic       copy_enable;
  logic       hold_copies;
  logic [3:0] status_copy;
  logic [63:0] counts_copy;

  // the request synchroniser and the acknowledge reset to 1, so that the core drops its request
  // during a ring reset, and the first copy after it takes a snapshot loaded after the release
  pcl_sync #(
    .RESET_VALUE (1'b1)
  ) u_snapshot_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (copy_request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      snapshot_acknowledge <= 1'b1;
    else
      snapshot_acknowledge <= copy_request_sync;
  end

  // the handshake runs on while the copies are held, so the core never waits for the ring
  assign copy_enable = copy_request_sync & ~snapshot_acknowledge & ~hold_copies;

  // the copies take the reset, so they stay on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_copy <= '0;
      counts_copy <= '0;
    end else if (copy_enable) begin
      status_copy <= snapshot_status;
      counts_copy <= snapshot_counts;
    end
  end

  // write request
  // the acknowledge synchroniser resets to 1, so after a ring reset the node takes no write
  // and keeps the held address and data until it has seen the core's acknowledge low
  logic acknowledge_sync;
  logic write_in_flight;
  logic answer;
  logic write_accept;
  logic withdraw;

  pcl_sync #(
    .RESET_VALUE (1'b1)
  ) u_write_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_acknowledge),
    .q     (acknowledge_sync)
  );

  assign write_in_flight = write_request | acknowledge_sync;
  assign answer = fourth_byte & addressed;
  assign write_accept = answer & core_write & core_running & ~write_in_flight;

  // a request that the core has not acknowledged when it enters reset is withdrawn, so
  // that the core does not take it on leaving reset
  assign withdraw = write_request & ~acknowledge_sync & ~core_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_request <= 1'b0;
    else if (write_accept)
      write_request <= 1'b1;
    else if (acknowledge_sync | ~core_running)
      write_request <= 1'b0;
  end

  // held address and data
  // they have no reset and load only while no request is in flight, so that a ring reset
  // never changes them under a request that the core may still take
  always_ff @(posedge clk) begin
    if (write_accept) begin
      write_address <= register_address == ERRORS_ADDRESS;
      write_data <= (register_address == ERRORS_ADDRESS) ? frame_data[2] : frame_data[0];
    end
  end

  // copy hold
  // reserved bits 3:2 of the data force a clear, so that writes of 0xFE and 0xFF from older
  // software never hold the copies
  logic control_write;

  assign control_write = write_accept & (register_address == CONTROL_ADDRESS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold_copies <= 1'b0;
    else if (control_write)
      hold_copies <= frame_data[1] & ~frame_data[2] & ~frame_data[3];
  end

  // sticky errors
  logic ring_busy;
  logic core_reset_access;
  logic bad_register;
  logic errors_clear;

  assign errors_clear = write_accept & (register_address == ERRORS_ADDRESS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
      core_reset_access <= 1'b0;
      bad_register <= 1'b0;
    end else begin
      if (answer & core_write & core_running & write_in_flight)
        ring_busy <= 1'b1;
      else if (errors_clear & frame_data[0])
        ring_busy <= 1'b0;

      if ((answer & core_write & ~core_running) | withdraw)
        core_reset_access <= 1'b1;
      else if (errors_clear & frame_data[1])
        core_reset_access <= 1'b0;

      if (answer & frame_error)
        bad_register <= 1'b1;
      else if (errors_clear & frame_data[3])
        bad_register <= 1'b0;
    end
  end

  // read data
  logic [7:0] read_value;

  // identification
  logic [7:0] id_value;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_id
    pcl_id_bit #(
      .VALUE (ID_VALUE[bit_index])
    ) u_id_bit (
      .value (id_value[bit_index])
    );
  end

  always_comb begin
    case (register_address)
      ID_ADDRESS:      read_value = id_value;
      CONTROL_ADDRESS: read_value = {6'd0, hold_copies, status_copy[2]};
      STATUS_ADDRESS:  read_value = {4'd0, ~core_running, status_copy[2:0]};
      ERRORS_ADDRESS:  read_value = {4'd0, bad_register, status_copy[3], core_reset_access, ring_busy};
      6'h04:           read_value = counts_copy[7:0];
      6'h05:           read_value = counts_copy[15:8];
      6'h06:           read_value = counts_copy[23:16];
      6'h07:           read_value = counts_copy[31:24];
      6'h08:           read_value = counts_copy[39:32];
      6'h09:           read_value = counts_copy[47:40];
      6'h0A:           read_value = counts_copy[55:48];
      6'h0B:           read_value = counts_copy[63:56];
      default:         read_value = 8'd0;
    endcase
  end

  // status byte
  logic [7:0] status_value;

  always_comb begin
    if (frame_error | read_only_write | (core_write & ~core_running))
      status_value = STATUS_ERROR;
    else if (core_write & write_in_flight)
      status_value = STATUS_BUSY;
    else
      status_value = STATUS_DONE;
  end

  // output register
  logic [7:0] out_byte;

  always_comb begin
    if (third_byte & addressed & is_read & register_exists)
      out_byte = read_value;
    else if (answer)
      out_byte = status_value;
    else
      out_byte = in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data <= out_byte;
    end
  end

endmodule
