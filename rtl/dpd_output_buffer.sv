// Output buffer. It holds four separated words: the one presented on sep_valid and sep_data,
// which come from registers, and three queued behind it. A word from the engine goes straight to
// the output register when that is free and the queue is empty, else into the queue. The engine
// keeps a credit for every word held here or in its pipeline, and gets one back through
// word_taken in the cycle after a word leaves at the port.
module dpd_output_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         word_valid,
  input  logic [255:0] word,
  output logic         word_taken,

  output logic         sep_valid,
  input  logic         sep_ready,
  output logic [255:0] sep_data
);

  logic [255:0] queue [3];
  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [1:0]   queue_count;

  logic         output_valid;
  logic         queue_empty;
  logic         output_free;
  logic         push;
  logic         pop;

  // sep_ready reaches only the load enables below, never an output
  assign queue_empty = queue_count == 2'd0;
  assign output_free = !output_valid || sep_ready;
  assign pop         = output_free && !queue_empty;
  assign push        = word_valid && !(output_free && queue_empty);

  // Queue
  // The slot at write_index is written with every arriving word, and kept only when push
  // advances the index, which leaves sep_ready out of the 768 data enables.
  always_ff @(posedge clk) begin
    if (word_valid) begin
      queue[write_index] <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (push) begin
        write_index <= write_index == 2'd2 ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index == 2'd2 ? 2'd0 : read_index + 2'd1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= word_valid || !queue_empty;
    end
  end

  // The register clears only at the edge after the reset asserts, so the reset also masks the
  // port. Otherwise a word could be taken at the edge at which the buffer resets.
  assign sep_valid = output_valid && rst_n;

  always_ff @(posedge clk) begin
    if (output_free && !queue_empty) begin
      sep_data <= queue[read_index];
    end else if (output_free && word_valid) begin
      sep_data <= word;
    end
  end

  // Credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_taken <= 1'b0;
    end else begin
      word_taken <= sep_valid && sep_ready;
    end
  end

endmodule
