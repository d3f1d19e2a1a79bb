module rv_core #(
  parameter logic [31:0] RESET_PC = 32'h0000_0000
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  input  logic [31:0] hart_id,
  input  logic        mtip,
  input  logic        msip,
  input  logic        meip,

  output logic        fetch_en,
  output logic [11:0] fetch_index,
  input  logic [31:0] fetch_data,

  output logic        data_valid,
  output logic        data_write,
  output logic        data_fence,
  output logic [31:2] data_addr,
  output logic [3:0]  data_be,
  output logic [31:0] data_wdata,
  input  logic        data_done,
  input  logic        data_fault,
  input  logic [31:0] data_rdata,

  output logic        trap_enter
);

  // one-hot result source, the logic operations select by their own code
  typedef struct packed {
    logic       sum;
    logic       less;
    logic [1:0] logic_op;
    logic       link;
    logic       target;
    logic       muldiv;
    logic       load;
  } result_sel_t;

  typedef struct packed {
    logic        sub;
    logic        compare_signed;
    logic        shift;
    logic        shift_arith;
    result_sel_t result;
    logic        write_rd;
    logic        branch;
    logic        jal;
    logic        jalr;
    logic        load;
    logic        store;
    logic        muldiv;
    logic        csr;
    logic        csr_write;
    logic        fence;
    logic        ecall;
    logic        ebreak;
    logic        mret;
    logic        wfi;
    logic        illegal;
  } control_t;

  typedef struct packed {
    logic mstatus;
    logic misa;
    logic mie;
    logic mtvec;
    logic mscratch;
    logic mepc;
    logic mcause;
    logic mtval;
    logic mip;
    logic cycle;
    logic cycleh;
    logic instret;
    logic instreth;
    logic hartid;
  } csr_select_t;

  // source of mtval, none gives zero
  typedef struct packed {
    logic written;
    logic instr;
    logic sum;
    logic target;
  } trap_value_select_t;

  localparam logic [1:0] LOGIC_XOR = 2'd1;
  localparam logic [1:0] LOGIC_OR  = 2'd2;
  localparam logic [1:0] LOGIC_AND = 2'd3;

  localparam logic [6:0] OPC_LOAD     = 7'b0000011;
  localparam logic [6:0] OPC_MISC_MEM = 7'b0001111;
  localparam logic [6:0] OPC_OP_IMM   = 7'b0010011;
  localparam logic [6:0] OPC_AUIPC    = 7'b0010111;
  localparam logic [6:0] OPC_STORE    = 7'b0100011;
  localparam logic [6:0] OPC_OP       = 7'b0110011;
  localparam logic [6:0] OPC_LUI      = 7'b0110111;
  localparam logic [6:0] OPC_BRANCH   = 7'b1100011;
  localparam logic [6:0] OPC_JALR     = 7'b1100111;
  localparam logic [6:0] OPC_JAL      = 7'b1101111;
  localparam logic [6:0] OPC_SYSTEM   = 7'b1110011;

  localparam logic [11:0] CSR_MSTATUS   = 12'h300;
  localparam logic [11:0] CSR_MISA      = 12'h301;
  localparam logic [11:0] CSR_MIE       = 12'h304;
  localparam logic [11:0] CSR_MTVEC     = 12'h305;
  localparam logic [11:0] CSR_MSTATUSH  = 12'h310;
  localparam logic [11:0] CSR_MSCRATCH  = 12'h340;
  localparam logic [11:0] CSR_MEPC      = 12'h341;
  localparam logic [11:0] CSR_MCAUSE    = 12'h342;
  localparam logic [11:0] CSR_MTVAL     = 12'h343;
  localparam logic [11:0] CSR_MIP       = 12'h344;
  localparam logic [11:0] CSR_MCYCLE    = 12'hB00;
  localparam logic [11:0] CSR_MINSTRET  = 12'hB02;
  localparam logic [11:0] CSR_MCYCLEH   = 12'hB80;
  localparam logic [11:0] CSR_MINSTRETH = 12'hB82;
  localparam logic [11:0] CSR_CYCLE     = 12'hC00;
  localparam logic [11:0] CSR_INSTRET   = 12'hC02;
  localparam logic [11:0] CSR_CYCLEH    = 12'hC80;
  localparam logic [11:0] CSR_INSTRETH  = 12'hC82;
  localparam logic [11:0] CSR_MVENDORID = 12'hF11;
  localparam logic [11:0] CSR_MARCHID   = 12'hF12;
  localparam logic [11:0] CSR_MIMPID    = 12'hF13;
  localparam logic [11:0] CSR_MHARTID   = 12'hF14;

  localparam logic [31:0] MISA_VALUE = 32'h4000_1100;

  localparam logic [3:0] CAUSE_FETCH_MISALIGNED = 4'd0;
  localparam logic [3:0] CAUSE_FETCH_FAULT      = 4'd1;
  localparam logic [3:0] CAUSE_ILLEGAL          = 4'd2;
  localparam logic [3:0] CAUSE_BREAKPOINT       = 4'd3;
  localparam logic [3:0] CAUSE_LOAD_MISALIGNED  = 4'd4;
  localparam logic [3:0] CAUSE_LOAD_FAULT       = 4'd5;
  localparam logic [3:0] CAUSE_STORE_MISALIGNED = 4'd6;
  localparam logic [3:0] CAUSE_STORE_FAULT      = 4'd7;
  localparam logic [3:0] CAUSE_ECALL            = 4'd11;
  localparam logic [3:0] CAUSE_SOFTWARE_IRQ     = 4'd3;
  localparam logic [3:0] CAUSE_TIMER_IRQ        = 4'd7;
  localparam logic [3:0] CAUSE_EXTERNAL_IRQ     = 4'd11;

  // fetch registers, the instruction word is the scratchpad output
  logic        fetch_valid;
  logic [31:0] fetch_pc;
  logic        fetch_fault;
  logic        resume_valid;

  // decode registers
  logic        decode_valid;
  logic [31:0] decode_pc;
  logic [31:0] decode_link;
  logic [31:0] decode_instr;
  logic        decode_fetch_fault;

  // execute registers
  logic        execute_valid;
  logic        execute_first;
  logic [31:0] execute_pc;
  logic [31:0] execute_link;
  logic [31:0] execute_target;
  logic [31:0] execute_rs1;
  logic [31:0] execute_rs2;
  logic        execute_equal;
  logic [31:0] execute_operand;
  logic [31:0] execute_instr;
  logic [4:0]  execute_rd;
  logic [2:0]  execute_funct3;
  logic        execute_fetch_fault;
  control_t    execute_control;
  csr_select_t execute_csr;

  // machine state
  logic        status_mie, status_mpie;
  logic [2:0]  mip_pending;
  logic [2:0]  mie_enable;
  logic [31:0] mtvec, mscratch, mcause, mtval;
  logic        mepc_from_csr;
  logic [31:0] mepc_written, mepc_trap;
  logic [63:0] mcycle, minstret;

  // pipeline control
  logic        redirect;
  logic        fetch_advance;
  logic        decode_advance;
  logic        execute_free;
  logic        execute_retire;
  logic        execute_trap;
  logic        execute_start;
  logic [31:0] writeback_data;
  logic [31:0] bypass_data;

  // fetch
  logic [31:0] next_fetch;
  logic [31:0] sequential_pc;
  logic [12:0] sequential_index;

  // a redirect in a cycle without a fetch, and reset, leave the address to
  // fetch next in fetch_pc with resume_valid set. Fetch enable does not
  // wait for the branch decision, which only steers the address.
  //
  // only a pc inside the scratchpad needs an exact successor. Any other pc
  // faults, and keeping its upper bits keeps the successor faulting.
  assign sequential_index = {1'b0, fetch_pc[13:2]} + 13'(!resume_valid);
  assign sequential_pc    = {fetch_pc[31:15], fetch_pc[14] | sequential_index[12],
                             sequential_index[11:0], 2'b00};

  assign fetch_advance = fetch_valid && !hold && (!decode_valid || decode_advance);
  assign fetch_en      = !hold && (!fetch_valid || fetch_advance);
  assign fetch_index   = next_fetch[13:2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      resume_valid <= 1'b1;
      fetch_valid  <= 1'b0;
      fetch_pc     <= RESET_PC;
      fetch_fault  <= 1'b0;
    end else begin
      if (fetch_en || redirect) begin
        resume_valid <= !fetch_en;
        fetch_valid  <= fetch_en;
        fetch_pc     <= next_fetch;
      end
      if (fetch_en) fetch_fault <= (next_fetch[31:14] != '0);
    end
  end

  // fetch to decode
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else if (fetch_advance) begin
      decode_valid <= !redirect;
    end else if (decode_advance || redirect) begin
      decode_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_advance) begin
      decode_pc          <= fetch_pc;
      decode_link        <= sequential_pc;
      decode_instr       <= fetch_data;
      decode_fetch_fault <= fetch_fault;
    end
  end

  // decode
  logic [31:0] instr;
  logic [6:0]  opcode, funct7;
  logic [2:0]  funct3;
  logic [4:0]  rs1, rs2, rd;
  logic [31:0] imm_i, imm_s, imm_b, imm_u, imm_j;
  control_t    control;
  logic [31:0] decode_operand_imm;
  logic        decode_use_imm;
  logic [31:0] decode_target;
  logic        csr_known, csr_read_only;
  csr_select_t csr_select;

  assign instr  = decode_instr;
  assign opcode = instr[6:0];
  assign rd     = instr[11:7];
  assign funct3 = instr[14:12];
  assign rs1    = instr[19:15];
  assign rs2    = instr[24:20];
  assign funct7 = instr[31:25];

  assign imm_i = {{20{instr[31]}}, instr[31:20]};
  assign imm_s = {{20{instr[31]}}, instr[31:25], instr[11:7]};
  assign imm_b = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
  assign imm_u = {instr[31:12], 12'b0};
  assign imm_j = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};

  always_comb begin
    csr_select = '0;
    csr_known  = 1'b1;
    case (instr[31:20])
      CSR_MSTATUS:                 csr_select.mstatus  = 1'b1;
      CSR_MISA:                    csr_select.misa     = 1'b1;
      CSR_MIE:                     csr_select.mie      = 1'b1;
      CSR_MTVEC:                   csr_select.mtvec    = 1'b1;
      CSR_MSCRATCH:                csr_select.mscratch = 1'b1;
      CSR_MEPC:                    csr_select.mepc     = 1'b1;
      CSR_MCAUSE:                  csr_select.mcause   = 1'b1;
      CSR_MTVAL:                   csr_select.mtval    = 1'b1;
      CSR_MIP:                     csr_select.mip      = 1'b1;
      CSR_MCYCLE, CSR_CYCLE:       csr_select.cycle    = 1'b1;
      CSR_MCYCLEH, CSR_CYCLEH:     csr_select.cycleh   = 1'b1;
      CSR_MINSTRET, CSR_INSTRET:   csr_select.instret  = 1'b1;
      CSR_MINSTRETH, CSR_INSTRETH: csr_select.instreth = 1'b1;
      CSR_MHARTID:                 csr_select.hartid   = 1'b1;
      CSR_MSTATUSH, CSR_MVENDORID, CSR_MARCHID, CSR_MIMPID: ;
      default:                     csr_known = 1'b0;
    endcase
  end

  assign csr_read_only = (instr[31:30] == 2'b11);

  always_comb begin
    control = '0;
    decode_use_imm = 1'b1;
    decode_operand_imm = imm_i;

    case (opcode)
      OPC_LUI, OPC_AUIPC: begin
        control.result.target = 1'b1;
        control.write_rd      = 1'b1;
      end

      OPC_JAL: begin
        control.jal         = 1'b1;
        control.result.link = 1'b1;
        control.write_rd    = 1'b1;
      end

      OPC_JALR: begin
        control.jalr        = 1'b1;
        control.result.link = 1'b1;
        control.write_rd    = 1'b1;
        control.illegal     = (funct3 != 3'b000);
      end

      OPC_BRANCH: begin
        control.branch         = 1'b1;
        control.sub            = 1'b1;
        control.compare_signed = !funct3[1];
        decode_use_imm         = 1'b0;
        control.illegal        = (funct3[2:1] == 2'b01);
      end

      OPC_LOAD: begin
        control.load        = 1'b1;
        control.result.load = 1'b1;
        control.write_rd    = 1'b1;
        control.illegal     = (funct3 == 3'b011) || (funct3[2:1] == 2'b11);
      end

      OPC_STORE: begin
        control.store      = 1'b1;
        decode_operand_imm = imm_s;
        control.illegal    = (funct3[2] || funct3[1:0] == 2'b11);
      end

      OPC_OP_IMM, OPC_OP: begin
        control.write_rd = 1'b1;
        decode_use_imm   = (opcode == OPC_OP_IMM);
        control.compare_signed = (funct3 == 3'b010);
        control.sub            = (funct3 == 3'b010) || (funct3 == 3'b011)
                              || (opcode == OPC_OP && funct3 == 3'b000 && funct7[5]);
        control.shift_arith    = funct7[5];

        if (opcode == OPC_OP && funct7 == 7'b0000001) begin
          control.muldiv        = 1'b1;
          control.result.muldiv = 1'b1;
          control.sub           = 1'b0;
        end else begin
          case (funct3)
            3'b000:  control.result.sum      = 1'b1;
            3'b010,
            3'b011:  control.result.less     = 1'b1;
            3'b100:  control.result.logic_op = LOGIC_XOR;
            3'b110:  control.result.logic_op = LOGIC_OR;
            3'b111:  control.result.logic_op = LOGIC_AND;
            // shifts run on the multipliers
            default: begin
              control.shift         = 1'b1;
              control.muldiv        = 1'b1;
              control.result.muldiv = 1'b1;
            end
          endcase

          if (opcode == OPC_OP) begin
            control.illegal = !(funct7 == 7'b0000000
                             || (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101)));
          end else if (funct3 == 3'b001) begin
            control.illegal = (funct7 != 7'b0000000);
          end else if (funct3 == 3'b101) begin
            control.illegal = (funct7 != 7'b0000000 && funct7 != 7'b0100000);
          end
        end
      end

      OPC_MISC_MEM: begin
        // fence.i is a nop, fence waits for the cache port
        control.fence   = (funct3 == 3'b000);
        control.illegal = (funct3[2:1] != 2'b00);
      end

      OPC_SYSTEM: begin
        if (funct3 == 3'b000) begin
          control.ecall  = (instr == 32'h0000_0073);
          control.ebreak = (instr == 32'h0010_0073);
          control.mret   = (instr == 32'h3020_0073);
          control.wfi    = (instr == 32'h1050_0073);
          control.illegal = !(control.ecall || control.ebreak || control.mret || control.wfi);
        end else begin
          control.csr           = 1'b1;
          control.write_rd      = 1'b1;
          control.csr_write     = (funct3[1:0] == 2'b01) || (rs1 != '0);
          control.illegal       = (funct3[1:0] == 2'b00) || !csr_known
                               || (csr_read_only && control.csr_write);
        end
      end

      default: control.illegal = 1'b1;
    endcase

    if (control.illegal || rd == '0) control.write_rd = 1'b0;
  end

  // branch, jal, lui and auipc targets
  logic [31:0] target_base, target_offset;

  always_comb begin
    target_base = (opcode == OPC_LUI) ? 32'b0 : decode_pc;
    case (opcode)
      OPC_LUI, OPC_AUIPC: target_offset = imm_u;
      OPC_JAL:            target_offset = imm_j;
      default:            target_offset = imm_b;
    endcase
    if (decode_fetch_fault) begin
      target_base   = decode_pc;
      target_offset = '0;
    end
  end

  assign decode_target = target_base + target_offset;

  // register file in two block rams, one per source, read in every cycle at
  // the address of the instruction that will be in decode. A read that meets
  // the write of the same register returns x, and the last write is kept
  // beside the rams to take its place.
  (* ram_style = "block" *) logic [31:0] registers [32];
  logic [4:0]  read_rs1, read_rs2;
  logic [31:0] rs1_read, rs2_read;
  logic        register_write;
  logic        last_valid;
  logic [4:0]  last_rd;
  logic [31:0] last_data;

  assign read_rs1       = fetch_advance ? fetch_data[19:15] : rs1;
  assign read_rs2       = fetch_advance ? fetch_data[24:20] : rs2;
  assign register_write = execute_retire && execute_control.write_rd;

  // x0 is never written and keeps its configured zero
  initial registers[0] = '0;

  always_ff @(posedge clk) begin
    if (register_write) registers[execute_rd] <= writeback_data;

    rs1_read <= registers[read_rs1];
    rs2_read <= registers[read_rs2];
    if (register_write && execute_rd == read_rs1) rs1_read <= 'x;
    if (register_write && execute_rd == read_rs2) rs2_read <= 'x;

    if (register_write) begin
      last_rd   <= execute_rd;
      last_data <= writeback_data;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                 last_valid <= 1'b0;
    else if (register_write) last_valid <= 1'b1;
  end

  // bypass from the retiring instruction, then the last write
  logic [31:0] rs1_value, rs2_value;
  logic        bypass_rs1, bypass_rs2;
  logic        last_rs1, last_rs2;
  logic        load_use;

  assign bypass_rs1 = execute_valid && execute_control.write_rd && (execute_rd == rs1);
  assign bypass_rs2 = execute_valid && execute_control.write_rd && (execute_rd == rs2);
  assign last_rs1   = last_valid && (last_rd == rs1);
  assign last_rs2   = last_valid && (last_rd == rs2);

  // load data is not bypassed, because the scratchpad output is already late
  // in the cycle. The next instruction waits one cycle in decode instead when
  // either source field matches, whether or not the field names a register.
  assign load_use = execute_valid && execute_control.load && execute_control.write_rd
                 && (execute_rd == rs1 || execute_rd == rs2);

  assign rs1_value = bypass_rs1 ? bypass_data : last_rs1 ? last_data : rs1_read;
  assign rs2_value = bypass_rs2 ? bypass_data : last_rs2 ? last_data : rs2_read;

  // decode to execute
  // an instruction moving up in a redirect cycle arrives invalid
  assign decode_advance = decode_valid && execute_free && !hold && !load_use;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      execute_valid   <= 1'b0;
      execute_first   <= 1'b0;
      execute_control <= '0;
    end else if (decode_advance) begin
      execute_valid   <= !redirect;
      execute_first   <= 1'b1;
      execute_control <= control;
    end else begin
      if (execute_free) execute_valid <= 1'b0;
      if (execute_start) execute_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_advance) begin
      execute_pc          <= decode_pc;
      execute_link        <= decode_link;
      execute_target      <= decode_target;
      execute_rs1         <= (control.csr && funct3[2]) ? {27'b0, rs1} : rs1_value;
      execute_rs2         <= rs2_value;
      // compared here to keep the branch decision off the adder
      execute_equal       <= (rs1_value == rs2_value);
      execute_operand     <= (decode_use_imm ? decode_operand_imm : rs2_value) ^ {32{control.sub}};
      execute_instr       <= instr;
      execute_rd          <= rd;
      execute_funct3      <= funct3;
      execute_fetch_fault <= decode_fetch_fault;
      execute_csr         <= control.csr ? csr_select : '0;
    end
  end

  // adder and compare
  logic [32:0] sum;
  logic        less, equal;
  logic [31:0] alu_result;

  // the operand arrives inverted for a subtraction
  assign sum = {execute_control.compare_signed & execute_rs1[31], execute_rs1}
             + {execute_control.compare_signed ? execute_operand[31] : execute_control.sub,
                execute_operand}
             + 33'(execute_control.sub);
  assign less  = sum[32];
  assign equal = execute_equal;

  always_comb begin
    case (execute_control.result.logic_op)
      LOGIC_XOR: alu_result = execute_rs1 ^ execute_operand;
      LOGIC_OR:  alu_result = execute_rs1 | execute_operand;
      LOGIC_AND: alu_result = execute_rs1 & execute_operand;
      default:   alu_result = '0;
    endcase
    if (execute_control.result.sum)  alu_result |= sum[31:0];
    if (execute_control.result.less) alu_result |= {31'b0, less};
  end

  // branch decision
  logic branch_taken, jump, jump_misaligned;

  always_comb begin
    case (execute_funct3)
      3'b000:  branch_taken = equal;
      3'b001:  branch_taken = !equal;
      3'b100,
      3'b110:  branch_taken = less;
      default: branch_taken = !less;
    endcase
    branch_taken = branch_taken && execute_control.branch;
  end

  assign jump            = execute_control.jal || execute_control.jalr || branch_taken;
  assign jump_misaligned = jump && (execute_control.jalr ? sum[1] : execute_target[1]);

  // memory access
  logic memory_op, address_misaligned;
  logic [1:0] offset;

  assign memory_op = execute_control.load || execute_control.store || execute_control.fence;
  assign offset    = sum[1:0];

  always_comb begin
    case (execute_funct3[1:0])
      2'b00:   address_misaligned = 1'b0;
      2'b01:   address_misaligned = offset[0];
      default: address_misaligned = (offset != 2'b00);
    endcase
    address_misaligned = address_misaligned && (execute_control.load || execute_control.store);
  end

  always_comb begin
    case (execute_funct3[1:0])
      2'b00:   data_be = 4'b0001 << offset;
      2'b01:   data_be = offset[1] ? 4'b1100 : 4'b0011;
      default: data_be = 4'b1111;
    endcase
    case (execute_funct3[1:0])
      2'b00:   data_wdata = {4{execute_rs2[7:0]}};
      2'b01:   data_wdata = {2{execute_rs2[15:0]}};
      default: data_wdata = execute_rs2;
    endcase
  end

  assign data_addr  = sum[31:2];
  assign data_write = execute_control.store;
  assign data_fence = execute_control.fence;

  // load extraction. A load that retires is aligned, so a halfword sits at
  // offset 0 or 2 and a word at 0, and the lanes need no size select.
  logic [7:0]  load_byte;
  logic [7:0]  load_upper;
  logic        load_sign;
  logic [31:0] load_value;
  logic [1:0]  load_offset;

  assign load_offset = sum[1:0];
  assign load_byte   = data_rdata[8*load_offset +: 8];
  assign load_upper  = load_offset[1] ? data_rdata[31:24] : data_rdata[15:8];
  // the sign of a halfword is the top bit of its upper byte
  assign load_sign   = !execute_funct3[2]
                    && data_rdata[{load_offset[1], load_offset[0] | execute_funct3[0], 3'd7}];

  always_comb begin
    case (execute_funct3[1:0])
      2'b00:   load_value = {{24{load_sign}}, load_byte};
      2'b01:   load_value = {{16{load_sign}}, load_upper, load_byte};
      default: load_value = {data_rdata[31:8], load_byte};
    endcase
  end

  // interrupts
  logic [2:0]  irq_active;
  logic        irq_take;
  logic [3:0]  irq_cause;
  logic        wake;

  assign irq_active = mip_pending & mie_enable;
  assign wake       = (irq_active != '0);

  always_comb begin
    if (irq_active[2])      irq_cause = CAUSE_EXTERNAL_IRQ;
    else if (irq_active[0]) irq_cause = CAUSE_SOFTWARE_IRQ;
    else                    irq_cause = CAUSE_TIMER_IRQ;
  end

  // execute sequencing
  logic        exception_early;
  logic [3:0]  exception_cause;
  logic        late_fault;
  logic        finish;
  logic        muldiv_done;
  logic [31:0] muldiv_result;

  assign execute_start = execute_valid && execute_first && !hold;
  assign irq_take      = execute_start && status_mie && wake;

  always_comb begin
    exception_early = 1'b1;
    exception_cause = CAUSE_ILLEGAL;
    if (execute_fetch_fault)           exception_cause = CAUSE_FETCH_FAULT;
    else if (execute_control.illegal)  exception_cause = CAUSE_ILLEGAL;
    else if (execute_control.ecall)    exception_cause = CAUSE_ECALL;
    else if (execute_control.ebreak)   exception_cause = CAUSE_BREAKPOINT;
    else if (jump_misaligned)          exception_cause = CAUSE_FETCH_MISALIGNED;
    else if (address_misaligned)
      exception_cause = execute_control.store ? CAUSE_STORE_MISALIGNED : CAUSE_LOAD_MISALIGNED;
    else                               exception_early = 1'b0;
  end

  assign data_valid = execute_start && !irq_take && !exception_early && memory_op;

  always_comb begin
    if (memory_op)                    finish = data_done;
    else if (execute_control.muldiv)  finish = muldiv_done;
    else if (execute_control.wfi)     finish = wake;
    else                              finish = 1'b1;
  end

  // the tile raises data_fault only together with data_done
  assign late_fault = execute_valid && memory_op && data_fault;

  always_comb begin
    execute_trap   = 1'b0;
    execute_retire = 1'b0;
    if (execute_valid && (!execute_first || !hold)) begin
      if (execute_first && (irq_take || exception_early)) begin
        execute_trap = 1'b1;
      end else if (late_fault) begin
        execute_trap = 1'b1;
      end else begin
        execute_retire = finish;
      end
    end
  end

  // same as retire or trap without the branch decision, because a misaligned jump
  // target traps only on a jump, and a jump always finishes
  logic early_stop;

  assign early_stop   = execute_fetch_fault || execute_control.illegal || execute_control.ecall
                     || execute_control.ebreak || address_misaligned;
  assign execute_free = !execute_valid
                     || ((!execute_first || !hold)
                         && (finish || late_fault || (execute_first && (irq_take || early_stop))));

  muldiv muldiv (
    .clk       (clk),
    .rst       (rst),
    .start     (execute_start && !irq_take && !exception_early && execute_control.muldiv),
    .op        (execute_funct3),
    .shift     (execute_control.shift),
    .arithmetic(execute_control.shift_arith),
    .amount    (execute_operand[4:0]),
    .a         (execute_rs1),
    .b         (execute_rs2),
    .done      (muldiv_done),
    .result    (muldiv_result)
  );

  // control status registers
  logic [31:0] csr_value, csr_source, csr_new;
  logic        csr_update;

  assign csr_source  = execute_rs1;
  assign csr_update  = execute_retire && execute_control.csr && execute_control.csr_write;

  always_comb begin
    csr_value = '0;
    if (execute_csr.mstatus)  csr_value |= {19'b0, 2'b11, 3'b0, status_mpie, 3'b0, status_mie, 3'b0};
    if (execute_csr.misa)     csr_value |= MISA_VALUE;
    if (execute_csr.mie)      csr_value |= {20'b0, mie_enable[2], 3'b0, mie_enable[1], 3'b0,
                                            mie_enable[0], 3'b0};
    if (execute_csr.mtvec)    csr_value |= mtvec;
    if (execute_csr.mscratch) csr_value |= mscratch;
    if (execute_csr.mepc && mepc_from_csr)  csr_value |= mepc_written;
    if (execute_csr.mepc && !mepc_from_csr) csr_value |= mepc_trap;
    if (execute_csr.mcause)   csr_value |= mcause;
    if (execute_csr.mtval)    csr_value |= mtval;
    if (execute_csr.mip)      csr_value |= {20'b0, mip_pending[2], 3'b0, mip_pending[1], 3'b0,
                                            mip_pending[0], 3'b0};
    if (execute_csr.cycle)    csr_value |= mcycle[31:0];
    if (execute_csr.cycleh)   csr_value |= mcycle[63:32];
    if (execute_csr.instret)  csr_value |= minstret[31:0];
    if (execute_csr.instreth) csr_value |= minstret[63:32];
    if (execute_csr.hartid)   csr_value |= hart_id;

    case (execute_funct3[1:0])
      2'b01:   csr_new = csr_source;
      2'b10:   csr_new = csr_value | csr_source;
      default: csr_new = csr_value & ~csr_source;
    endcase
  end

  // counters. A written half takes the new value and is not incremented, so
  // the write data enters ahead of the incrementer. The upper half carries
  // from the old lower half, written or not.
  logic        write_cycle_low, write_cycle_high, write_instret_low, write_instret_high;
  logic [31:0] cycle_low, cycle_high, instret_low, instret_high;

  assign write_cycle_low    = csr_update && execute_csr.cycle;
  assign write_cycle_high   = csr_update && execute_csr.cycleh;
  assign write_instret_low  = csr_update && execute_csr.instret;
  assign write_instret_high = csr_update && execute_csr.instreth;

  assign cycle_low    = (write_cycle_low ? csr_new : mcycle[31:0]) + 32'(!write_cycle_low);
  assign cycle_high   = (write_cycle_high ? csr_new : mcycle[63:32])
                      + 32'(!write_cycle_high && (&mcycle[31:0]));
  assign instret_low  = (write_instret_low ? csr_new : minstret[31:0])
                      + 32'(!write_instret_low && execute_retire);
  assign instret_high = (write_instret_high ? csr_new : minstret[63:32])
                      + 32'(!write_instret_high && execute_retire && (&minstret[31:0]));

  // trap entry and return
  logic [3:0]  trap_cause;
  logic [31:0] trap_vector;

  assign trap_cause  = irq_take ? irq_cause
                     : late_fault ? (execute_control.store ? CAUSE_STORE_FAULT : CAUSE_LOAD_FAULT)
                     : exception_cause;
  // a fetch fault and ebreak report their own pc, which is the target with a
  // zero offset. jalr clears bit 0 of its target before the alignment check.
  trap_value_select_t trap_select;

  always_comb begin
    trap_select = '0;
    if (execute_fetch_fault)            trap_select.target = 1'b1;
    else if (execute_control.illegal)   trap_select.instr  = 1'b1;
    else if (execute_control.ecall)     ;
    else if (execute_control.ebreak || execute_control.jal || execute_control.branch)
                                        trap_select.target = 1'b1;
    else                                trap_select.sum    = 1'b1;

    if (irq_take) trap_select = '0;
  end

  // a trap keeps each candidate of mtval in its own register and records
  // which one holds, and mepc and mcause keep the trap's value apart from a
  // written one, so no register needs a choice of inputs
  trap_value_select_t mtval_source;
  logic [31:0] mtval_written, mtval_instr, mtval_sum, mtval_target;
  logic        mcause_from_csr;
  logic [4:0]  mcause_trap;
  logic [31:0] mcause_written;

  always_ff @(posedge clk) begin
    if (execute_trap) begin
      mtval_instr  <= execute_instr;
      mtval_sum    <= {sum[31:1], sum[0] & !execute_control.jalr};
      mtval_target <= execute_target;
    end
    if (csr_update && execute_csr.mepc)   mepc_written   <= {csr_new[31:2], 2'b00};
    if (csr_update && execute_csr.mtval)  mtval_written  <= csr_new;
    if (csr_update && execute_csr.mcause) mcause_written <= csr_new;
  end

  always_comb begin
    mtval = '0;
    if (mtval_source.written) mtval |= mtval_written;
    if (mtval_source.instr)   mtval |= mtval_instr;
    if (mtval_source.sum)     mtval |= mtval_sum;
    if (mtval_source.target)  mtval |= mtval_target;

    mcause = mcause_from_csr ? mcause_written : {mcause_trap[4], 27'b0, mcause_trap[3:0]};
  end

  assign trap_vector = {mtvec[31:2] + {26'b0, irq_cause & {4{mtvec[0] && irq_take}}}, 2'b00};
  assign trap_enter  = execute_trap;

  assign redirect    = execute_trap
                     || (execute_start && !irq_take && !exception_early
                         && (jump || execute_control.mret));

  // next fetch address, one source at a time
  logic redirect_jump;

  assign redirect_jump = redirect && !execute_trap && !execute_control.mret;

  always_comb begin
    next_fetch = '0;
    if (execute_trap)                               next_fetch |= trap_vector;
    if (redirect && !execute_trap && execute_control.mret && mepc_from_csr)
                                                    next_fetch |= mepc_written;
    if (redirect && !execute_trap && execute_control.mret && !mepc_from_csr)
                                                    next_fetch |= mepc_trap;
    if (redirect_jump && execute_control.jalr)      next_fetch |= {sum[31:1], 1'b0};
    if (redirect_jump && !execute_control.jalr)     next_fetch |= execute_target;
    if (!redirect)                                  next_fetch |= sequential_pc;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      status_mie      <= 1'b0;
      status_mpie     <= 1'b0;
      mie_enable      <= '0;
      mip_pending     <= '0;
      mtvec           <= '0;
      mepc_from_csr   <= 1'b0;
      mepc_trap       <= '0;
      mcause_from_csr <= 1'b0;
      mcause_trap     <= '0;
      mtval_source    <= '0;
      mscratch        <= '0;
      mcycle          <= '0;
      minstret        <= '0;
    end else begin
      mip_pending <= {meip, mtip, msip};

      mcycle   <= {cycle_high, cycle_low};
      minstret <= {instret_high, instret_low};

      if (execute_trap) begin
        mepc_from_csr   <= 1'b0;
        mepc_trap       <= execute_pc;
        mcause_from_csr <= 1'b0;
        mcause_trap     <= {irq_take, trap_cause};
        mtval_source    <= trap_select;
        status_mpie     <= status_mie;
        status_mie      <= 1'b0;
      end else if (execute_retire && execute_control.mret) begin
        status_mie  <= status_mpie;
        status_mpie <= 1'b1;
      end

      if (csr_update) begin
        if (execute_csr.mstatus) begin
          status_mie  <= csr_new[3];
          status_mpie <= csr_new[7];
        end
        if (execute_csr.mie)      mie_enable <= {csr_new[11], csr_new[7], csr_new[3]};
        if (execute_csr.mtvec)    mtvec      <= {csr_new[31:2], 1'b0, csr_new[0]};
        if (execute_csr.mscratch) mscratch   <= csr_new;
        if (execute_csr.mepc)     mepc_from_csr   <= 1'b1;
        if (execute_csr.mcause)   mcause_from_csr <= 1'b1;
        if (execute_csr.mtval) begin
          mtval_source         <= '0;
          mtval_source.written <= 1'b1;
        end
      end
    end
  end

  // writeback. csr_value is zero outside csr instructions and muldiv_result
  // outside its done cycle, and the result of a load is never bypassed.
  always_comb begin
    bypass_data = alu_result;
    if (execute_control.result.link)   bypass_data |= execute_link;
    if (execute_control.result.target) bypass_data |= execute_target;
    bypass_data |= csr_value;
    bypass_data |= muldiv_result;
  end

  assign writeback_data = execute_control.result.load ? load_value : bypass_data;

endmodule
