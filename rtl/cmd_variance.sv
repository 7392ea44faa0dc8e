// Variance updates of one diagonal pair during the sweep.
// The 32 variances of the pair are read in order on the variance bank's read port, updated with
// x_i^2 through the same arithmetic as a covariance entry, and written back through a small queue,
// because both bank ports are shared with ingest and may be refused. The dither comes from the
// variance LFSR, which steps once per update in that order. The lanes hold the tone values: we
// send them the index of each read and take the value back registered, a cycle later.
module cmd_variance (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [1:0]   pair,
  input  logic [1:0]   adjust,
  input  logic [3:0]   forget_shift,
  input  logic [5:0]   update_shift,
  input  logic         dither_en,
  output logic [4:0]   x_index,
  input  logic [15:0]  x_value,

  output logic         read_en,
  output logic [7:0]   read_addr,
  input  logic         read_gnt,
  input  logic [31:0]  read_data,

  output logic         write_en,
  output logic [7:0]   write_addr,
  output logic [15:0]  write_data,
  input  logic         write_gnt,

  output logic         issue_done,
  output logic         done,
  output logic         flag_valid,
  output logic         flag_huge,
  output logic         flag_large
);

  localparam int DEPTH = 8;
  localparam logic [15:0] SEED = 16'h5A5A;

  logic [5:0]         index;
  logic               accepted;
  logic [5:0]         index_next;
  logic [3:0]         reserved;
  logic [3:0]         reserved_next;
  logic               pop;
  logic [15:0]        lfsr;
  logic [15:0]        dither;

  logic               valid_1;
  logic               valid_2;
  logic               valid_3;
  logic               valid_4;
  logic               valid_5;
  logic               valid_6;
  logic               valid_7;
  logic signed [15:0] x_1;
  logic signed [15:0] x_2;
  logic [7:0]         address_1;
  logic [7:0]         address_2;
  logic [7:0]         address_3;
  logic [7:0]         address_4;
  logic [7:0]         address_5;
  logic [7:0]         address_6;
  logic [7:0]         address_7;
  logic signed [15:0] entry_3;
  logic signed [15:0] entry_4;
  logic signed [31:0] square;
  logic signed [15:0] result;

  logic [7:0]         queue_address [DEPTH-1:0];
  logic [15:0]        queue_value [DEPTH-1:0];
  logic [3:0]         queue_count;

  // Read requests
  // A read is only issued while the queue has room for its result, so a refused write never loses one.
  assign accepted = read_en && read_gnt;
  assign index_next = accepted ? index + 6'd1 : index;
  assign pop = write_en && write_gnt;
  assign reserved_next = reserved + 4'(accepted) - 4'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 6'd32;
      reserved <= '0;
      read_en <= 1'b0;
    end else begin
      if (start) begin
        index <= '0;
      end else begin
        index <= index_next;
      end
      reserved <= reserved_next;
      read_en <= (start || index_next != 6'd32) && reserved_next < 4'(DEPTH);
    end
  end

  assign read_addr = {1'b1, pair, index[4:0]};
  assign issue_done = (index == 6'd32);
  assign done = issue_done && reserved == '0;

  // Tone value from the lanes, whose register stands for the first stage
  assign x_index = index[4:0];
  assign x_1 = x_value;

  // Square and update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
    end else begin
      valid_1 <= accepted;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
    end
  end

  always_ff @(posedge clk) begin
    x_2 <= x_1;
    address_1 <= read_addr;
    address_2 <= address_1;
    address_3 <= address_2;
    address_4 <= address_3;
    address_5 <= address_4;
    address_6 <= address_5;
    address_7 <= address_6;
    entry_3 <= read_data[15:0];
    entry_4 <= entry_3;
  end

  cmd_mult u_square (
    .clk     (clk),
    .a       (x_2),
    .b       (x_2),
    .product (square)
  );

  // Variance dither
  assign dither = dither_en ? lfsr : 16'h8000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= SEED;
    end else if (valid_4) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  cmd_update u_update (
    .clk          (clk),
    .adjust       (adjust),
    .forget_shift (forget_shift),
    .update_shift (update_shift),
    .product      (square),
    .entry        (entry_4),
    .dither       (dither),
    .result       (result)
  );

  assign flag_valid = valid_7;
  assign flag_huge = (result >= 16'sd16384) || (result <= -16'sd16384);
  assign flag_large = (result >= 16'sd8192) || (result <= -16'sd8192);

  // Write queue
  assign write_en = (queue_count != '0);
  assign write_addr = queue_address[0];
  assign write_data = queue_value[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 4'(valid_7) - 4'(pop);
    end
  end

  for (genvar n = 0; n < DEPTH; n++) begin : g_queue
    logic at_tail;
    logic [7:0] next_address;
    logic [15:0] next_value;

    assign at_tail = valid_7 && (4'(n) == queue_count - 4'(pop));

    if (n == DEPTH - 1) begin : g_last
      assign next_address = queue_address[n];
      assign next_value = queue_value[n];
    end else begin : g_inner
      assign next_address = queue_address[n + 1];
      assign next_value = queue_value[n + 1];
    end

    always_ff @(posedge clk) begin
      if (at_tail) begin
        queue_address[n] <= address_7;
        queue_value[n] <= result;
      end else if (pop) begin
        queue_address[n] <= next_address;
        queue_value[n] <= next_value;
      end
    end
  end

endmodule
