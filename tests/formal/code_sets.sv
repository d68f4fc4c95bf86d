// Legal code sets and batches

// The values below are copied from the interface description (Job port section, the Descriptor
// and Search types tables), not from the RTL, so the checkers do not share the design's reading.
package code_sets;

  // search types of the Descriptor table
  localparam logic [2:0] KIND_PSC = 3'd0;
  localparam logic [2:0] KIND_SSC = 3'd1;
  localparam logic [2:0] KIND_SCR = 3'd2;
  localparam logic [2:0] KIND_SYNCDL = 3'd3;
  localparam logic [2:0] KIND_MIDAMBLE = 3'd4;

  // lanes of the array, stated below the Search types table
  localparam int TABLE_LANES = 24;

  // G and Q of the Search types table
  localparam int PSC_SIZE = 1;
  localparam int SSC_SIZE = 16;
  localparam int SCR_SIZE = 8;
  localparam int PSC_POSITIONS = 24;
  localparam int SSC_POSITIONS = 1;
  localparam int SCR_POSITIONS = 3;
  localparam int SYNCDL_SIZES [8] = '{1, 2, 3, 4, 6, 8, 12, 24};
  localparam int MIDAMBLE_SIZES [7] = '{1, 2, 3, 4, 6, 8, 12};

  // further rules of the Search types table
  localparam int SYNCDL_CODE_END = 32;
  localparam int MIDAMBLE_CODE_END = 16;
  localparam int SSC_JOB_POSITIONS = 1;

  // G of a batch, from its type and codes field
  function automatic logic [5:0] set_size(input logic [2:0] kind, input logic [5:0] codes);
    case (kind)
      KIND_PSC: return 6'(PSC_SIZE);
      KIND_SSC: return 6'(SSC_SIZE);
      KIND_SCR: return 6'(SCR_SIZE);
      default: return codes;
    endcase
  endfunction

  // whether the table lists G for the type
  function automatic bit size_listed(input logic [2:0] kind, input logic [5:0] g);
    bit found;
    found = 1'b0;
    case (kind)
      KIND_PSC: found = g == 6'(PSC_SIZE);
      KIND_SSC: found = g == 6'(SSC_SIZE);
      KIND_SCR: found = g == 6'(SCR_SIZE);
      KIND_SYNCDL: begin
        foreach (SYNCDL_SIZES[i]) begin
          found |= g == 6'(SYNCDL_SIZES[i]);
        end
      end
      KIND_MIDAMBLE: begin
        foreach (MIDAMBLE_SIZES[i]) begin
          found |= g == 6'(MIDAMBLE_SIZES[i]);
        end
      end
      default: found = 1'b0;
    endcase
    return found;
  endfunction

  // Q of the table, the most positions in one batch
  // The TD-SCDMA quotient is looked up among the listed sizes to keep a divider out of the proofs.
  function automatic logic [5:0] batch_positions(input logic [2:0] kind, input logic [5:0] g);
    logic [5:0] result;
    result = '0;
    case (kind)
      KIND_PSC: result = 6'(PSC_POSITIONS);
      KIND_SSC: result = 6'(SSC_POSITIONS);
      KIND_SCR: result = 6'(SCR_POSITIONS);
      default: begin
        foreach (SYNCDL_SIZES[i]) begin
          if (g == 6'(SYNCDL_SIZES[i])) begin
            result = 6'(TABLE_LANES / SYNCDL_SIZES[i]);
          end
        end
      end
    endcase
    return result;
  endfunction

  // whether code_first + G stays within the type's codes
  function automatic bit codes_fit(input logic [2:0] kind, input logic [5:0] g, input logic [4:0] code_first);
    case (kind)
      KIND_SYNCDL: return 7'(code_first) + 7'(g) <= 7'(SYNCDL_CODE_END);
      KIND_MIDAMBLE: return 7'(code_first) + 7'(g) <= 7'(MIDAMBLE_CODE_END);
      default: return 1'b1;
    endcase
  endfunction

  // a legal command from the scheduler to the array
  function automatic bit command_legal(input logic [2:0] kind, input logic [5:0] codes,
                                       input logic [4:0] code_first, input logic [5:0] npos);
    logic [5:0] g;
    g = set_size(kind, codes);
    return size_listed(kind, g) && codes_fit(kind, g, code_first)
           && npos != '0 && npos <= batch_positions(kind, g);
  endfunction

  // The table's sizes of all types in ascending order, which is the order of the array's
  // one-hot size select.
  function automatic bit size_used(input int g);
    bit found;
    found = 1'b0;
    for (int kind = 0; kind <= int'(KIND_MIDAMBLE); kind++) begin
      found |= size_listed(3'(kind), 6'(g));
    end
    return found;
  endfunction

  function automatic int size_count();
    int count;
    count = 0;
    for (int g = 1; g <= TABLE_LANES; g++) begin
      count += int'(size_used(g));
    end
    return count;
  endfunction

  typedef logic [5:0] size_list_t [TABLE_LANES];

  function automatic size_list_t size_order();
    size_list_t result;
    int count;
    count = 0;
    for (int g = 0; g < TABLE_LANES; g++) begin
      result[g] = '0;
    end
    for (int g = 1; g <= TABLE_LANES; g++) begin
      if (size_used(g)) begin
        result[count] = 6'(g);
        count++;
      end
    end
    return result;
  endfunction

  localparam int SIZE_COUNT = size_count();
  localparam size_list_t SIZE_ORDER = size_order();

  function automatic int size_select(input int g);
    int result;
    result = -1;
    for (int index = 0; index < SIZE_COUNT; index++) begin
      if (int'(SIZE_ORDER[index]) == g) begin
        result = index;
      end
    end
    return result;
  endfunction

endpackage
