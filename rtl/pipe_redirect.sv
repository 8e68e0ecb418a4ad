module pipe_redirect #(
  parameter int THREADS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [THREADS-1:0]       request,
  input  logic [THREADS-1:0][31:0] target,

  output logic                     redirect_valid,
  output logic [1:0]               redirect_thread,
  output logic [31:0]              redirect_pc,

  output logic [THREADS-1:0]       sent,
  output logic [THREADS-1:0]       dropping,
  output logic [THREADS-1:0]       dropping_before
);

  logic [THREADS-1:0]       pending;
  logic [THREADS-1:0][31:0] pending_pc;
  logic [THREADS-1:0][1:0]  age;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      sent[thread] = redirect_valid && (redirect_thread == 2'(thread));
    end
  end

  // oldest waiting request first, then the lowest thread, and a new request only when none waits
  logic                     choose_valid;
  logic [1:0]               choose_thread;
  logic [31:0]              choose_pc;
  logic                     choose_waiting;

  always_comb begin
    choose_valid   = 1'b0;
    choose_thread  = '0;
    choose_pc      = '0;
    choose_waiting = 1'b0;
    for (int thread = THREADS - 1; thread >= 0; thread--) begin
      if (pending[thread] && (!choose_waiting || (age[thread] >= age[choose_thread]))) begin
        choose_valid   = 1'b1;
        choose_waiting = 1'b1;
        choose_thread  = 2'(thread);
        choose_pc      = pending_pc[thread];
      end
    end
    if (!choose_waiting) begin
      for (int thread = THREADS - 1; thread >= 0; thread--) begin
        if (request[thread]) begin
          choose_valid  = 1'b1;
          choose_thread = 2'(thread);
          choose_pc     = target[thread];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      redirect_valid  <= 1'b0;
      redirect_thread <= '0;
      redirect_pc     <= '0;
      pending         <= '0;
      pending_pc      <= '0;
      age             <= '0;
      dropping        <= '0;
      dropping_before <= '0;
    end else begin
      redirect_valid  <= choose_valid;
      redirect_thread <= choose_thread;
      redirect_pc     <= choose_pc;
      dropping_before <= dropping;

      for (int thread = 0; thread < THREADS; thread++) begin
        logic chosen;
        chosen = choose_valid && (choose_thread == 2'(thread));

        if (request[thread] && !(chosen && !choose_waiting)) begin
          pending[thread]    <= 1'b1;
          pending_pc[thread] <= target[thread];
          age[thread]        <= '0;
        end else if (chosen) begin
          pending[thread] <= 1'b0;
        end else if (pending[thread] && (age[thread] != 2'd3)) begin
          age[thread] <= age[thread] + 1'b1;
        end

        if (request[thread]) begin
          dropping[thread] <= 1'b1;
        end else if (sent[thread]) begin
          dropping[thread] <= 1'b0;
        end
      end
    end
  end

endmodule
