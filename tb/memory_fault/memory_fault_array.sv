// ============================================================================
// memory_fault_array.sv : SRAM array model with an injectable fault
// ============================================================================
module memory_fault_array #(
  parameter int WORDS        = 512,
  parameter int WIDTH        = 32,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    a_clock,
  input  logic                    a_enable,
  input  logic                    a_write,
  input  logic                    a_read,
  input  logic [ADDRESS_BITS-1:0] a_address,
  input  logic [WIDTH-1:0]        a_data_in,
  input  logic [WIDTH-1:0]        a_bit_mask,
  output logic [WIDTH-1:0]        a_data_out,
  input  logic                    b_clock,
  input  logic                    b_enable,
  input  logic                    b_write,
  input  logic                    b_read,
  input  logic [ADDRESS_BITS-1:0] b_address,
  input  logic [WIDTH-1:0]        b_data_in,
  input  logic [WIDTH-1:0]        b_bit_mask,
  output logic [WIDTH-1:0]        b_data_out
);

  // --------------------------------------------------------------------------
  // Fault selection
  // --------------------------------------------------------------------------
  // A memory takes the fault of +fault_NAME=KIND,FIELD=VALUE,... where NAME
  // is an instance on its path (u_window, u_bank_a1, ...), so one run can
  // give every memory a fault of its own. The fields are port, address,
  // other, bit, other_bit, value and direction. The older plusargs give one
  // memory a fault: +fault_memory names it, and +fault_kind, +fault_port,
  // +fault_address and so on give the fields. Every other array is
  // fault-free. A fault restricted to one port (port=a or b) acts only on
  // the accesses of that port, as a fault in its decoder, bit lines or
  // sense amplifiers.
  //   stuck          cell (address, bit) reads and keeps value
  //   transition     cell (address, bit) cannot change to value
  //   decoder        address reaches word other instead of its own
  //   word_coupling  a change of (address, bit) to direction forces
  //                  (other, bit) to value
  //   bit_coupling   a change of (address, bit) to direction forces
  //                  (address, other_bit) to value
  localparam int NONE          = 0;
  localparam int STUCK         = 1;
  localparam int TRANSITION    = 2;
  localparam int DECODER       = 3;
  localparam int WORD_COUPLING = 4;
  localparam int BIT_COUPLING  = 5;

  logic [WIDTH-1:0] memory [0:WORDS-1];

  int kind      = NONE;
  int port      = 2;
  int address   = 0;
  int other     = 0;
  int bit_index = 0;
  int other_bit = 0;
  int value     = 0;
  int direction = 1;

  string kind_label [6] = '{"none", "stuck", "transition", "decoder", "word_coupling", "bit_coupling"};

  function automatic int kind_code(input string name);
    case (name)
      "stuck":         return STUCK;
      "transition":    return TRANSITION;
      "decoder":       return DECODER;
      "word_coupling": return WORD_COUPLING;
      "bit_coupling":  return BIT_COUPLING;
      default: begin
        $error("%m: unknown fault kind %s", name);
        return NONE;
      end
    endcase
  endfunction

  function automatic void set_field(input string field, input string text);
    case (field)
      "port":      port      = text == "a" ? 0 : text == "b" ? 1 : 2;
      "address":   address   = text.atoi();
      "other":     other     = text.atoi();
      "bit":       bit_index = text.atoi();
      "other_bit": other_bit = text.atoi();
      "value":     value     = text.atoi();
      "direction": direction = text.atoi();
      default:     $error("%m: unknown fault field %s", field);
    endcase
  endfunction

  // KIND,FIELD=VALUE,...
  function automatic void parse_fault(input string text);
    int    start;
    int    equals;
    string item;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        item = text.substr(start, i - 1);
        if (start == 0) begin
          kind = kind_code(item);
        end else begin
          equals = -1;
          for (int j = item.len() - 1; j >= 0; j--)
            if (item.getc(j) == "=")
              equals = j;
          if (equals < 1)
            $error("%m: fault field %s without a value", item);
          else
            set_field(item.substr(0, equals - 1), item.substr(equals + 1, item.len() - 1));
        end
        start = i + 1;
      end
    end
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin : select
    string path;
    string name;
    string text;
    string kind_name;
    string port_name;
    int    start;
    bit    found;

    // Each instance on the path may name the fault
    path  = $sformatf("%m");
    start = 0;
    found = 1'b0;
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path.getc(i) == ".") begin
        name = path.substr(start, i - 1);
        if (!found && $value$plusargs({"fault_", name, "=%s"}, text)) begin
          parse_fault(text);
          found = 1'b1;
        end
        start = i + 1;
      end
    end

    // The single fault of the older plusargs
    if (!found && $value$plusargs("fault_memory=%s", name) && contains(path, {".", name, "."}) &&
        $value$plusargs("fault_kind=%s", kind_name)) begin
      kind = kind_code(kind_name);
      if ($value$plusargs("fault_port=%s", port_name))
        port = port_name == "a" ? 0 : port_name == "b" ? 1 : 2;
      void'($value$plusargs("fault_address=%d", address));
      void'($value$plusargs("fault_other=%d", other));
      void'($value$plusargs("fault_bit=%d", bit_index));
      void'($value$plusargs("fault_other_bit=%d", other_bit));
      void'($value$plusargs("fault_value=%d", value));
      void'($value$plusargs("fault_direction=%d", direction));
    end

    // A faulty memory starts from zeros, as the bench's replay does. A
    // fault-free one keeps the simulator's start values, as the macro's
    // contents are undefined at power-up.
    if (kind != NONE) begin
      if (address >= WORDS || other >= WORDS || bit_index >= WIDTH || other_bit >= WIDTH)
        $error("%m: fault outside the array (%0d words, %0d bits)", WORDS, WIDTH);
      for (int word = 0; word < WORDS; word++)
        memory[word] = '0;
      $display("%m: fault %s, port %0d, address %0d, other %0d, bit %0d, other bit %0d, value %0d, direction %0d",
               kind_label[kind], port, address, other, bit_index, other_bit, value, direction);
    end
  end

  function automatic bit on_port(input int access_port);
    return kind != NONE && (port == 2 || port == access_port);
  endfunction

  function automatic int decode(input int access_port, input int access_address);
    if (kind == DECODER && on_port(access_port) && access_address == address)
      return other;
    return access_address;
  endfunction

  function automatic logic [WIDTH-1:0] read_word(input int access_port, input int word);
    logic [WIDTH-1:0] data;
    data = memory[word];
    if (kind == STUCK && on_port(access_port) && word == address)
      data[bit_index] = 1'(value);
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  // The access is worked out at the edge and stored nonblocking, so a read of
  // either port at the same edge finds the word as it was before the edge.
  typedef struct {
    logic             load;
    logic [WIDTH-1:0] data_out;
    logic             store;
    int               word;
    logic [WIDTH-1:0] data;
    logic             couple;
  } access_t;

  function automatic access_t serve(input int access_port, input logic enable, input logic write, input logic read,
                                    input logic [ADDRESS_BITS-1:0] access_address, input logic [WIDTH-1:0] data_in,
                                    input logic [WIDTH-1:0] bit_mask);
    access_t          result;
    logic [WIDTH-1:0] old;
    logic [WIDTH-1:0] next;
    result.load     = 1'b0;
    result.data_out = 'x;
    result.store    = 1'b0;
    result.word     = 0;
    result.data     = '0;
    result.couple   = 1'b0;
    if (enable !== 1'b1 || (write !== 1'b1 && read !== 1'b1))
      return result;
    if ($isunknown(access_address)) begin
      $error("%m: access with an unknown address");
      return result;
    end
    result.word = decode(access_port, int'(access_address));
    if (result.word >= WORDS)
      return result;
    if (write === 1'b1) begin
      old  = read_word(access_port, result.word);
      next = (memory[result.word] & ~bit_mask) | (data_in & bit_mask);
      if (on_port(access_port) && result.word == address) begin
        case (kind)
          STUCK:
            next[bit_index] = 1'(value);
          TRANSITION:
            if (old[bit_index] != 1'(value) && next[bit_index] == 1'(value))
              next[bit_index] = old[bit_index];
          BIT_COUPLING:
            if (old[bit_index] != next[bit_index] && next[bit_index] == 1'(direction))
              next[other_bit] = 1'(value);
          WORD_COUPLING:
            result.couple = old[bit_index] != next[bit_index] && next[bit_index] == 1'(direction);
          default: ;
        endcase
      end
      result.store = 1'b1;
      result.data  = next;
      if (read === 1'b1) begin
        result.load     = 1'b1;
        result.data_out = next;
      end
    end else begin
      result.load     = 1'b1;
      result.data_out = read_word(access_port, result.word);
    end
    return result;
  endfunction

  always @(posedge a_clock) begin : port_a
    access_t result;
    result = serve(0, a_enable, a_write, a_read, a_address, a_data_in, a_bit_mask);
    if (result.load)
      a_data_out <= result.data_out;
    if (result.store)
      memory[result.word] <= result.data;
    if (result.couple)
      memory[other][bit_index] <= 1'(value);
  end

  always @(posedge b_clock) begin : port_b
    access_t result;
    result = serve(1, b_enable, b_write, b_read, b_address, b_data_in, b_bit_mask);
    if (result.load)
      b_data_out <= result.data_out;
    if (result.store)
      memory[result.word] <= result.data;
    if (result.couple)
      memory[other][bit_index] <= 1'(value);
  end

endmodule
