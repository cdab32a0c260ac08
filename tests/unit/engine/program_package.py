from engine import Instr

SEGMENT_NAMES = ("EARLY", "FINAL", "RLS")
ENUM_FIELDS = {"unit": "unit_t", "opa": "opa_t", "rfilt": "rfilt_t", "dest": "dest_t",
               "ssign": "ssign_t", "sop": "sop_t", "ldsel": "ldsel_t", "cop": "cop_t"}
SIGNED_FIELDS = ("so", "sk")
WIDTHS = {"start": 11, "unit": 2, "no": 6, "nk": 6, "each": 1, "opa": 2, "idx_a": 1, "xs": 1, "xoff": 6,
          "rfilt": 2, "expo": 2, "conj_a": 1, "conj_b": 1, "neg": 1, "hold_b": 1, "add_en": 1,
          "dest": 2, "sdst": 5, "soff": 4, "sadd": 5, "ssign": 2, "sop": 4, "n": 4, "sa": 5,
          "sb": 5, "sc": 5, "sd": 5, "ia": 1, "ib": 1, "sconj_a": 1, "sconj_b": 1, "sneg": 1,
          "sexpo": 2, "opv_slot": 1, "opv_index": 4, "ldsel": 2, "lbase": 11, "cop": 2,
          "base": 11, "so": 6, "sk": 6, "ext": 1, "rel": 1}


def check_field(instr, name, value):
    bits = WIDTHS[name]
    if name in SIGNED_FIELDS:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    if not low <= value <= high:
        raise ValueError("%s: field %s = %d does not fit in %d bits" % (instr.describe(), name, value, bits))


def instruction_lines(instr):
    lines = []
    for name in Instr.FIELDS + ("xoff",):
        value = getattr(instr, name)
        check_field(instr, name, value)
        if not value:
            continue
        if name in ENUM_FIELDS:
            lines.append("word.%s = %s'(%d);" % (name, ENUM_FIELDS[name], value))
        else:
            lines.append("word.%s = %d;" % (name, value))
    for stream_name in ("b", "c", "d"):
        stream = getattr(instr, stream_name)
        for name in ("base", "so", "sk", "ext", "rel"):
            value = getattr(stream, name)
            check_field(instr, name, value)
            if not value:
                continue
            if name in SIGNED_FIELDS:
                lines.append("word.%s.%s = 6'(%d);" % (stream_name, name, value))
            else:
                lines.append("word.%s.%s = %d;" % (stream_name, name, value))
    return lines


def write_program(segments, path, header):
    out = [header, "package seq_program;", "", "  import eq_pkg::*;", "", "  localparam int PROGRAM_LANES = 1;", "",
           "  function automatic instr_t program_word(input segment_t segment, input logic [6:0] index);",
           "    instr_t word;", "    word = '0;", "    case (segment)"]
    for number, name in enumerate(SEGMENT_NAMES):
        out.append("      SEG_%s: begin" % name)
        out.append("        case (index)")
        for index, instr in enumerate(segments[name]):
            out.append("          7'd%d: begin" % index)
            out += ["            " + line for line in instruction_lines(instr)]
            out.append("          end")
        out.append("          default: ;")
        out.append("        endcase")
        out.append("      end")
    out += ["      default: ;", "    endcase", "    return word;", "  endfunction", "",
            "endpackage", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def write_defaults(function, path, header, kept=()):
    out = [header, "package state_defaults;", "",
           "  function automatic logic [47:0] state_default(input logic [2:0] bank, input logic [7:0] row);",
           "    case ({bank, row})"]
    for bank in range(8):
        for row in range(256):
            word = function(bank, row)
            if word:
                out.append("      11'h%03x: return 48'h%012x;" % ((bank << 8) | row, word))
    out += ["      default: return 48'h0;", "    endcase", "  endfunction", ""]
    out += ["  function automatic logic weight_word(input logic [2:0] bank, input logic [7:0] row);",
            "    case ({bank, row})"]
    for bank, row in sorted(kept):
        out.append("      11'h%03x: return 1'b1;" % ((bank << 8) | row))
    out += ["      default: return 1'b0;", "    endcase", "  endfunction", "", "endpackage", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(out))
