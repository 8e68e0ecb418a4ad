module ring_packet #(
  parameter int THREADS = 2
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        core_up,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_seen,
  input  logic        acknowledge_ok,
  input  logic [31:0] acknowledge_data
);

  localparam logic [7:0]  COMMAND_READ    = 8'h01;
  localparam logic [7:0]  COMMAND_WRITE   = 8'h02;
  localparam logic [7:0]  ADDRESS_ID      = 8'h00;
  localparam logic [7:0]  ADDRESS_THREADS = 8'h01;
  localparam logic [31:0] ID_VALUE        = 32'h4C56_4B01;

  typedef enum logic [1:0] {
    RECEIVE,
    ISSUE,
    WAIT,
    RESPOND
  } state_t;

  // input register
  logic       in_valid;
  logic [7:0] in_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // packet state
  state_t      state;
  logic [2:0]  position;
  logic        hop_zero;
  logic        take;
  logic [7:0]  command;
  logic        not_done;
  logic [2:0]  send_index;
  logic        core_up_previous;
  logic        core_reset_seen;

  logic        known_command;
  logic        local_register;
  logic        answer_here;
  logic        answer_not_done;
  logic [31:0] local_data;

  assign known_command  = (command == COMMAND_READ) || (command == COMMAND_WRITE);
  assign local_register = (request_address == ADDRESS_ID) || (request_address == ADDRESS_THREADS);

  // ID, THREADS, unknown commands and a clk domain in reset need no crossing
  assign answer_here     = !known_command || local_register || !core_up;
  assign answer_not_done = !known_command || (local_register ? request_write : !core_up);
  assign local_data      = (request_address == ADDRESS_ID) ? ID_VALUE : 32'(THREADS);

  // a request in flight is dropped only on two low samples of core_up in a row. one
  // low sample can come from a clk reset that ended before the clk side sampled the
  // request, and the clk side then executes it.
  assign core_reset_seen = !core_up && !core_up_previous;

  // response bytes 1 to 6
  logic [7:0]  response_byte;
  logic [31:0] response_data;

  // a read answered not done returns 0. the acknowledge of a clk side leaving reset
  // comes with the data of the access before the reset.
  assign response_data = (not_done && command == COMMAND_READ) ? 32'd0 : request_data;

  always_comb begin
    case (send_index)
      3'd1:    response_byte = {1'b1, not_done, command[5:0]};
      3'd2:    response_byte = request_address;
      3'd3:    response_byte = response_data[7:0];
      3'd4:    response_byte = response_data[15:8];
      3'd5:    response_byte = response_data[23:16];
      default: response_byte = response_data[31:24];
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state            <= RECEIVE;
      position         <= '0;
      hop_zero         <= 1'b0;
      take             <= 1'b0;
      not_done         <= 1'b0;
      send_index       <= '0;
      request          <= 1'b0;
      ring_out_valid   <= 1'b0;
      core_up_previous <= 1'b0;
    end else begin
      ring_out_valid   <= 1'b0;
      core_up_previous <= core_up;

      case (state)
        RECEIVE: begin
          if (in_valid) begin
            position <= (position == 3'd6) ? 3'd0 : position + 3'd1;

            // a hop count of zero is forwarded at once and becomes byte 0 of
            // the response if byte 1 turns out to be a request
            if (position == 3'd0) begin
              hop_zero       <= (in_data == 8'd0);
              take           <= 1'b0;
              ring_out_valid <= 1'b1;
            end else if (position == 3'd1) begin
              take           <= hop_zero && !in_data[7];
              ring_out_valid <= !(hop_zero && !in_data[7]);
            end else begin
              ring_out_valid <= !take;
            end

            if (take && position == 3'd6) begin
              state <= ISSUE;
            end
          end
        end

        ISSUE: begin
          if (answer_here) begin
            not_done   <= answer_not_done;
            send_index <= 3'd1;
            state      <= RESPOND;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state   <= WAIT;
          end
        end

        WAIT: begin
          if (core_reset_seen) begin
            request    <= 1'b0;
            not_done   <= 1'b1;
            send_index <= 3'd1;
            state      <= RESPOND;
          end else if (acknowledge_seen) begin
            request    <= 1'b0;
            not_done   <= !acknowledge_ok;
            send_index <= 3'd1;
            state      <= RESPOND;
          end
        end

        RESPOND: begin
          ring_out_valid <= 1'b1;
          send_index     <= send_index + 3'd1;
          if (send_index == 3'd6) begin
            state <= RECEIVE;
          end
        end
      endcase
    end
  end

  // packet fields, held for the clk domain while request is high
  always_ff @(posedge ring_clk) begin
    case (state)
      RECEIVE: begin
        if (in_valid) begin
          case (position)
            3'd0: ring_out_data <= (in_data == 8'd0) ? 8'd0 : in_data - 8'd1;
            3'd1: begin
              command       <= in_data;
              request_write <= (in_data == COMMAND_WRITE);
            end
            3'd2: request_address <= in_data;
            3'd3: request_data[7:0] <= in_data;
            3'd4: request_data[15:8] <= in_data;
            3'd5: request_data[23:16] <= in_data;
            default: request_data[31:24] <= in_data;
          endcase
          if (position != 3'd0) begin
            ring_out_data <= in_data;
          end
        end
      end

      ISSUE: begin
        if (answer_here && local_register && known_command && !request_write) begin
          request_data <= local_data;
        end
      end

      WAIT: begin
        if (!request_write && !core_reset_seen && acknowledge_seen) begin
          request_data <= acknowledge_data;
        end
      end

      RESPOND: begin
        ring_out_data <= response_byte;
      end
    endcase
  end

endmodule
