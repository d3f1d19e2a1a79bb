#!/usr/bin/env python3
import re
import sys

# each fault is a list of edits, and every edit must match exactly once
FAULTS = {
    "registered": [
        (r"assign cp_load_done = \(access_state == ACCESS_CP_LOAD\) && cp_rsp_valid;",
         "assign cp_load_done = 1'b0;"),
        (r"ACCESS_CP_LOAD: if \(cp_rsp_valid\) access_state <= ACCESS_IDLE;",
         "ACCESS_CP_LOAD: begin\n"
         "          if (cp_rsp_valid) begin\n"
         "            response_ready <= 1'b1;\n"
         "            response_fault <= cp_rsp.error;\n"
         "            access_state   <= ACCESS_IDLE;\n"
         "          end\n"
         "        end"),
        (r"if \(rb_rsp_valid\) response_data <= rb_rsp.rdata;",
         "if (access_state == ACCESS_CP_LOAD && cp_rsp_valid) response_data <= cp_rsp.rdata;\n"
         "    else if (rb_rsp_valid) response_data <= rb_rsp.rdata;"),
    ],
    "noerror": [
        (r" \|\| \(cp_load_done && cp_rsp.error\)", ""),
    ],
}


def pattern(text):
    return re.sub(r" +", r"\\s+", text)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: plant_fault.py {{{','.join(FAULTS)}}} SOURCE COPY")
    name, source, copy = sys.argv[1:]
    with open(source) as f:
        text = f.read()

    for old, new in FAULTS[name]:
        pieces = re.split(pattern(old), text)
        if len(pieces) != 2:
            sys.exit(f"plant_fault.py: {name}: '{old}' matches {len(pieces) - 1} times in {source}")
        text = pieces[0] + new + pieces[1]

    with open(copy, "w") as f:
        f.write(text)


main()
