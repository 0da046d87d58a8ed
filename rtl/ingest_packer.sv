// Ingest packer

module ingest_packer
  import vostok_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run_level,
  input  logic                 was_stopped,
  output logic                 acknowledge,

  input  logic [31:0]          ing_data,
  input  logic                 ing_valid,
  input  logic                 ing_last,

  output logic                 push,
  output logic [EXT_WIDTH-1:0] push_data,
  input  logic                 full,
  input  logic                 staged
);

  logic                  run_previous;
  logic                  run_start;
  logic                  in_run;
  logic                  in_run_next;
  logic                  accept;
  logic                  word_final;
  logic                  complete;
  logic                  malformed;
  logic                  drop;
  logic [1:0]            word_index;
  logic                  skip;
  logic [95:0]           words;
  logic [DROP_WIDTH-1:0] drop_count;

  // Detect the run start
  // The previous level resets high, so a domain reset never rejoins a run already in progress.
  assign run_start = run_level & !run_previous;
  assign in_run_next = run_start | (in_run & run_level & !was_stopped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_previous <= 1'b1;
      in_run <= 1'b0;
    end else begin
      run_previous <= run_level;
      in_run <= in_run_next;
    end
  end

  // Acknowledge the run until the crossing's write stages are empty
  // A beat pushed at the edge that leaves the run waits in the write stages. With the clock held after
  // that edge it would be written after the core has emptied the FIFO for the next run, and that run
  // would take it, so the acknowledge falls only once the beat is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= in_run_next | push | staged;
    end
  end

  // Classify the word
  // A stop during the run leaves a torn extraction, so nothing is taken at the first edge after restart.
  assign accept = ing_valid & in_run & !was_stopped & !skip;
  assign word_final = word_index == 2'd3;
  assign complete = accept & word_final & ing_last;
  assign malformed = accept & (word_final ^ ing_last);
  assign push = complete & !full;
  assign drop = (complete & full) | malformed;

  // Pack the words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 2'd0;
      skip <= 1'b0;
    end else if (run_start) begin
      word_index <= 2'd0;
      skip <= 1'b0;
    end else if (skip) begin
      skip <= !(ing_valid & ing_last);
    end else if (accept) begin
      word_index <= ing_last ? 2'd0 : word_index + 2'd1;
      skip <= word_final & !ing_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words <= '0;
    end else if (accept) begin
      case (word_index)
        2'd0: words[31:0] <= ing_data;
        2'd1: words[63:32] <= ing_data;
        2'd2: words[95:64] <= ing_data;
        default: ;
      endcase
    end
  end

  // Count dropped extractions
  // A malformed extraction leaves the bin position unknown, so the count saturates and the next beat
  // ends the run instead of shifting every later frame by an extraction.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (run_start || push) begin
      drop_count <= '0;
    end else if (malformed) begin
      drop_count <= DROP_MAX;
    end else if (drop && drop_count != DROP_MAX) begin
      drop_count <= drop_count + 1'b1;
    end
  end

  assign push_data = {drop_count, ing_data, words};

endmodule
