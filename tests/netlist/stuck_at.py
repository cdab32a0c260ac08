#!/usr/bin/env python3
"""Copy the kit's single-port SRAM model with a stuck-at bit that the plusargs place in one macro.

    tests/netlist/stuck_at.py MODEL COPY

+stuck_macro=PATH names the instance of the model as the simulator prints it, +stuck_word, +stuck_bit
and +stuck_value the cell and its value. Every write to that word stores the bit at that value.
"""
import re
import sys

FAULT = """
  reg [P_DATA_WIDTH-1:0] stuck_mask = 0;
  reg [P_DATA_WIDTH-1:0] stuck_value = 0;
  integer stuck_word = -1;
  integer stuck_bit = 0;
  integer stuck_level = 0;
  string stuck_macro;

  initial begin
    if ($value$plusargs("stuck_macro=%s", stuck_macro) && stuck_macro == $sformatf("%m")) begin
      if (!$value$plusargs("stuck_word=%d", stuck_word) || !$value$plusargs("stuck_bit=%d", stuck_bit) ||
          !$value$plusargs("stuck_value=%d", stuck_level))
        $fatal(1, "stuck_word, stuck_bit and stuck_value are needed with stuck_macro");
      stuck_mask[stuck_bit] = 1'b1;
      stuck_value[stuck_bit] = stuck_level[0];
      $display("stuck-at fault in %m: word %0d bit %0d at %0d", stuck_word, stuck_bit, stuck_level);
    end
  end

  function [P_DATA_WIDTH-1:0] stick(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] word);
    stick = address == stuck_word ? (word & ~stuck_mask) | (stuck_value & stuck_mask) : word;
  endfunction
"""


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    text = open(sys.argv[1]).read()

    text, declared = re.subn(r"(reg\s*\[P_DATA_WIDTH-1:0\]\s*dr_r\s*;)", lambda match: match.group(1) + FAULT, text)
    text, stored = re.subn(r"memory\[ADDR_MUX\]\s*<=\s*(.+?);", r"memory[ADDR_MUX] <= stick(ADDR_MUX, \1);", text)
    if declared != 1 or stored != 1:
        sys.exit(f"{sys.argv[1]}: expected one read register and one write, found {declared} and {stored}")
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
