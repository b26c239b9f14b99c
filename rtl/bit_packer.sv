// Bit packer for the output stream.
// Symbols of up to 36 bits are appended MSB first to a three-word
// accumulator, and one full word per cycle leaves for the output FIFO while
// it has room. A packet end pads with zero bits to the next word boundary,
// so every packet is a whole number of words, and marks that word with its
// tuser.
module bit_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        symbol_valid,
  output logic        symbol_ready,
  input  logic [35:0] symbol_bits,
  input  logic [5:0]  symbol_length,
  input  logic        symbol_pad,
  input  logic        symbol_user,

  output logic        of_write,
  output logic [31:0] of_data,
  output logic        of_mark,
  output logic        of_user,
  input  logic        of_room
);

  // Accumulator bit 95 is the oldest bit, and word w is bits 95-32w down to
  // 64-32w. A new symbol is accepted while at most 60 bits stay after this
  // cycle's word, so a padded packet end always fits in three words.
  logic [95:0] stream;
  logic [6:0]  stream_count;
  logic [2:0]  word_mark;
  logic [2:0]  word_user;

  logic        word_out;
  logic [6:0]  kept_count;
  logic        take;
  logic [6:0]  filled_count;
  logic [1:0]  end_word;
  logic [95:0] kept_stream;
  logic [95:0] placed_symbol;

  assign word_out = (stream_count >= 7'd32) && of_room;
  assign kept_count = word_out ? stream_count - 7'd32 : stream_count;
  assign symbol_ready = kept_count <= 7'd60;
  assign take = symbol_valid && symbol_ready;
  assign filled_count = kept_count + {1'b0, symbol_length};
  assign end_word = 2'((filled_count - 7'd1) >> 5);

  assign kept_stream = word_out ? {stream[63:0], 32'd0} : stream;
  assign placed_symbol = {symbol_bits, 60'd0} >> kept_count;

  // The stream is cleared in reset because symbols are ORed into it, and
  // every bit past the count has to be zero. It is clocked only when a word
  // leaves or a symbol enters.
  logic stream_clk;

  clock_gate u_stream_gate (
    .clk        (clk),
    .enable     (take || word_out),
    .test_enable(scan_en),
    .gated_clk  (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream <= 96'd0;
    end else begin
      stream <= take ? (kept_stream | placed_symbol) : kept_stream;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_count <= 7'd0;
      word_mark <= 3'b000;
    end else begin
      if (take && symbol_pad) begin
        stream_count <= {end_word + 2'd1, 5'd0};
      end else if (take) begin
        stream_count <= filled_count;
      end else begin
        stream_count <= kept_count;
      end

      word_mark <= word_out ? {1'b0, word_mark[2:1]} : word_mark;
      if (take && symbol_pad) begin
        word_mark[end_word] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_out) begin
      word_user <= {1'b0, word_user[2:1]};
    end
    if (take && symbol_pad) begin
      word_user[end_word] <= symbol_user;
    end
  end

  // Word out, first stream byte in bits 7:0

  assign of_write = word_out;
  assign of_data = {stream[71:64], stream[79:72], stream[87:80], stream[95:88]};
  assign of_mark = word_mark[0];
  assign of_user = word_user[0];

endmodule
