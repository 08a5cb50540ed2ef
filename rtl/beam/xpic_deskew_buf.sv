// Sixteen-sample deskew buffer of one lane, released by the deskew controller.
module xpic_deskew_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_valid,
  input  logic        push_header,
  input  logic [31:0] push_data,
  output logic [4:0]  level,           // samples held, 0 to 16
  output logic        head_header,
  output logic [15:0] head_frame,      // last header seen at the head
  input  logic        pop,
  input  logic        align,
  input  logic        drop,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_header
);

  logic [15:0][32:0] entries;          // header, data
  logic [3:0]        write_index;
  logic [3:0]        read_index;
  logic [3:0]        read_following;
  logic              occupied;
  logic              remove;
  logic [4:0]        remaining;
  logic [4:0]        level_next;
  logic [16:0]       head_next;      // header, frame
  logic              head_header_next;

  // HEAD REMOVAL
  assign occupied = (level != 5'd0);
  assign remove = occupied & (pop | drop | (align & ~head_header));
  assign remaining = level - {4'd0, remove};
  assign level_next = remaining + {4'd0, push_valid};
  assign read_following = read_index + 4'd1;

  // NEXT HEAD
  // An empty buffer takes the pushed sample straight to the head.
  always_comb begin
    if (remaining == 5'd0) begin
      head_next = {push_header, push_data[15:0]};
    end else if (remove) begin
      head_next = {entries[read_following][32], entries[read_following][15:0]};
    end else begin
      head_next = {entries[read_index][32], entries[read_index][15:0]};
    end
  end

  assign head_header_next = (level_next != 5'd0) & head_next[16];

  // STORAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
    end else if (push_valid) begin
      entries[write_index] <= {push_header, push_data};
    end
  end

  // POINTERS AND HEAD STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      level <= '0;
      head_header <= 1'b0;
      head_frame <= '0;
    end else begin
      if (push_valid) begin
        write_index <= write_index + 4'd1;
      end
      if (remove) begin
        read_index <= read_following;
      end
      level <= level_next;
      head_header <= head_header_next;
      if (head_header_next) begin
        head_frame <= head_next[15:0];
      end
    end
  end

  // RELEASED SAMPLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_header <= 1'b0;
    end else begin
      out_valid <= pop & occupied;
      if (pop && occupied) begin
        out_data <= entries[read_index][31:0];
        out_header <= head_header;
      end
    end
  end

endmodule
