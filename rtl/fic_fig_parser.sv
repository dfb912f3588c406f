// FIG walker of one FIB, keeps the EId of its first FIG 0/0
module fic_fig_parser (
  input  logic clk,
  input  logic rst_n,

  input  logic       byte_valid,
  input  logic [4:0] byte_index,
  input  logic [7:0] byte_data,

  output logic        found,
  output logic [15:0] eid
);

  localparam logic [4:0] LAST_DATA_BYTE = 5'd29;

  typedef enum logic [1:0] {
    FIELD_NONE,
    FIELD_EXTENSION,
    FIELD_EID_HIGH,
    FIELD_EID_LOW
  } field_t;

  logic [5:0] next_header;
  logic       ended;
  field_t     field;

  logic       data_byte;
  logic       header;
  logic [2:0] fig_type;
  logic [4:0] fig_length;
  logic [5:0] fig_last;

  assign data_byte = byte_valid && (byte_index <= LAST_DATA_BYTE);
  assign header = (byte_index == 5'd0) || (!ended && 6'(byte_index) == next_header);
  assign fig_type = byte_data[7:5];
  assign fig_length = byte_data[4:0];
  assign fig_last = 6'(byte_index) + 6'(fig_length);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      next_header <= '0;
      ended <= 1'b0;
      field <= FIELD_NONE;
      found <= 1'b0;
    end else if (data_byte) begin
      if (byte_index == 5'd0)
        found <= 1'b0;

      if (header) begin
        // 0xFF ends the FIGs, the rest is padding
        ended <= (byte_data == 8'hFF);
        next_header <= fig_last + 6'd1;
        // FIG 0/0 needs its extension byte and the EId inside this FIB
        if (byte_data != 8'hFF && fig_type == 3'd0 && fig_length >= 5'd3
            && fig_last <= 6'(LAST_DATA_BYTE) && (byte_index == 5'd0 || !found))
          field <= FIELD_EXTENSION;
        else
          field <= FIELD_NONE;
      end else begin
        case (field)
          FIELD_EXTENSION:
            if (byte_data[4:0] == 5'd0)
              field <= FIELD_EID_HIGH;
            else
              field <= FIELD_NONE;
          FIELD_EID_HIGH:  field <= FIELD_EID_LOW;
          FIELD_EID_LOW: begin
            field <= FIELD_NONE;
            found <= 1'b1;
          end
          default: field <= FIELD_NONE;
        endcase
      end
    end

  always_ff @(posedge clk)
    if (data_byte && !header) begin
      if (field == FIELD_EID_HIGH)
        eid[15:8] <= byte_data;
      if (field == FIELD_EID_LOW)
        eid[7:0] <= byte_data;
    end

endmodule
