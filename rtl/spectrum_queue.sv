// Spectrum output queue

module spectrum_queue #(
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic                       push,
  input  logic                       push_first,
  input  logic                       push_last,
  input  logic                       push_final,
  input  logic [31:0]                push_word,
  output logic [$clog2(DEPTH+1)-1:0] count,

  output logic                       spec_valid,
  output logic [31:0]                spec_word,
  output logic                       spec_first,
  output logic                       spec_last,
  input  logic                       spec_ready,
  output logic                       frame_done
);

  // DEPTH must be a power of two, because the pointers wrap by overflow
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][31:0]   words;
  logic [DEPTH-1:0]         first;
  logic [DEPTH-1:0]         last;
  logic [DEPTH-1:0]         final_word;
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;

  logic pop;

  // Store a word, on a clock of each entry's own
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        write_entry;
    logic        entry_clk;
    logic [31:0] word;

    assign write_entry = push & (write_pointer_q == POINTER_WIDTH'(entry));

    clock_gate u_cg_entry (
      .clk        (clk),
      .enable     (write_entry),
      .test_enable(test_mode),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_entry) begin
        word <= push_word;
      end
    end

    assign words[entry] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      last <= '0;
      final_word <= '0;
    end else if (push) begin
      first[write_pointer_q] <= push_first;
      last[write_pointer_q] <= push_last;
      final_word[write_pointer_q] <= push_final;
    end
  end

  // Present the oldest word
  assign spec_valid = count != '0;
  assign spec_word = words[read_pointer_q];
  assign spec_first = first[read_pointer_q];
  assign spec_last = last[read_pointer_q];

  assign pop = spec_valid & spec_ready;
  assign frame_done = pop & final_word[read_pointer_q];

  // Move the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      if (push & ~pop) begin
        count <= count + 1'b1;
      end else if (pop & ~push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
