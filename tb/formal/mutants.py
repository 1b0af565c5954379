import re
import sys

# Each mutant is a text edit of one RTL file (a planted fault may change a second one), with
# the modules on the way down from the proof's top renamed, so that the clean and the mutated
# design can be read side by side. With own_reads each copy gets its own read data from the
# check memories, and only their writes are compared.
# The lemmas list the registers, by path below the decoder, that the mutant may change; every
# other register is asserted equal in both copies.
MUTANTS = {
    "codec_sign": {
        "site": "check_codec.sv:41, reduce_or of the 2'd2 item stuck at 1 for lane 0 old_signs",
        "edits": [("check_codec.sv",
                   "          old_upper_signs[l][17:5] = field_in[l][12:0];\n        end\n      endcase\n",
                   "          old_upper_signs[l][17:5] = field_in[l][12:0];\n        end\n      endcase\n"
                   "      if (l == 0) old_signs[l][5] = field_in[l][15];\n")],
        "renames": ["ldpc_decoder", "check_codec"],
        "harness": "ldpc_decoder",
        "lemmas": [r"^g_lane\[0\]\.u_lane\.saved_signs$"],
    },
    "backward_step": {
        "site": "turbo_schedule.sv:739, bit 0 of the constant in backward_length - 5'd1 inverted",
        "edits": [("turbo_schedule.sv",
                   "assign backward_step = backward_index != backward_length - 5'd1;",
                   "assign backward_step = backward_index != backward_length - 5'd0;")],
        "renames": ["turbo_decoder", "turbo_schedule"],
        "harness": "turbo_decoder",
        "lemmas": [r"^u_siso\.backward_acs$", r"^u_siso\.backward_metric$"],
    },
    "ldpc_rate": {
        "site": "ldpc_decoder.sv:199, start stuck at 1 for rate",
        "edits": [("ldpc_decoder.sv",
                   "        IDLE: begin\n          if (start) begin\n            state <= COPY;\n"
                   "            rate <= start_code;\n",
                   "        IDLE: begin\n          rate <= start_code;\n          if (start) begin\n"
                   "            state <= COPY;\n")],
        "renames": ["ldpc_decoder"],
        "harness": "ldpc_decoder",
        "lemmas": [r"^rate$", r"^u_copy\.land_quarter$",
                   r"^u_schedule\.(lookup_entry|read_bank|read_address|read_rotation)$",
                   r"^u_output\.pipe_bank", r"^tokens", r"^lane_posteriors$"],
    },
    "row_reader": {
        "site": "turbo_schedule.sv:834, !hard stuck at 1 in row_reader_begin",
        "edits": [("turbo_schedule.sv",
                   "&& !row_prefetched && !hard\n",
                   "&& !row_prefetched\n")],
        "renames": ["turbo_decoder", "turbo_schedule"],
        "harness": "turbo_decoder",
        "own_reads": True,
        "lemmas": [r"^u_schedule\.row_(reader|prefetched|ready|requested|read_next|pipe_valid|pipe_entry|data)",
                   r"chk\d?_(ce|addr)$"],
    },
    "backward_branch": {
        "site": "turbo_siso.sv:251, backward_enable && backward_read stuck at 1 for backward_branch",
        "edits": [("turbo_siso.sv",
                   "    if (backward_enable && backward_read) begin\n"
                   "      backward_branch <= backward_branch_next;\n",
                   "    backward_branch <= backward_branch_next;\n"
                   "    if (backward_enable && backward_read) begin\n")],
        "renames": ["turbo_decoder", "turbo_siso"],
        "harness": "turbo_decoder",
        "lemmas": [r"^u_siso\.backward_branch$", r"when:u_siso.backward_acs:^u_siso\.backward_branch$",
                   "implies:u_siso.backward_acs:u_siso.backward_enable"],
    },
    "lane_q1": {
        "site": "ldpc_lane.sv:103, lane_enable[5] stuck at 1 for lane 5's q1",
        "edits": [("ldpc_decoder.sv",
                   "      .enable           (lane_enable[l]),\n",
                   "      .enable           (lane_enable[l]),\n      .q1_always        (l == 5),\n"),
                  ("ldpc_lane.sv",
                   "  input  logic        enable,\n",
                   "  input  logic        enable,\n  input  logic        q1_always,\n"),
                  ("ldpc_lane.sv",
                   "    if (enable) begin\n      q1 <= subtract_q;\n",
                   "    if (enable || q1_always) begin\n      q1 <= subtract_q;\n")],
        "renames": ["ldpc_decoder", "ldpc_lane"],
        "harness": "ldpc_decoder",
        "lemmas": [r"^g_lane\[5\]\.u_lane\.(q1|q2|magnitude2|negative2|min1|min2|min_index|parity|negatives"
                   r"|delay_line|updated|updated_late)\b"],
    },
    "start_code": {
        "site": "decoder_control.sv:102, dispatch inverted for start_code",
        "edits": [("decoder_control.sv",
                   "      if (dispatch) begin\n        start_code   <= head_code;\n",
                   "      if (!dispatch) begin\n        start_code   <= head_code;\n      end\n"
                   "      if (dispatch) begin\n")],
        "renames": ["decoder_control"],
        "harness": "start_code",
    },
    # planted faults, each of which its proof has to fail
    "start_code_bad": {
        "site": "decoder_control.sv:103, start_code loaded on turbo dispatches alone",
        "edits": [("decoder_control.sv",
                   "        start_code   <= head_code;\n",
                   "        start_code   <= head_turbo ? head_code : start_code;\n")],
        "renames": ["decoder_control"],
        "harness": "start_code",
        "bad": True,
    },
    "can_start_bad": {
        "site": "ldpc_decoder.sv:231, can_start also in COPY",
        "edits": [("ldpc_decoder.sv",
                   "assign can_start = state == IDLE;",
                   "assign can_start = (state == IDLE) | (state == COPY);")],
        "renames": ["ldpc_decoder"],
        "harness": "ldpc_decoder",
        "bad": True,
    },
    "backward_branch_bad": {
        "site": "turbo_schedule.sv:158, can_start also under start, beside the backward_branch mutant",
        "edits": [("turbo_siso.sv",
                   "    if (backward_enable && backward_read) begin\n"
                   "      backward_branch <= backward_branch_next;\n",
                   "    backward_branch <= backward_branch_next;\n"
                   "    if (backward_enable && backward_read) begin\n"),
                  ("turbo_schedule.sv",
                   "assign can_start = !busy;",
                   "assign can_start = !busy || start;")],
        "renames": ["turbo_decoder", "turbo_siso", "turbo_schedule"],
        "harness": "turbo_decoder",
        "lemmas": [r"^u_siso\.backward_branch$", r"when:u_siso.backward_acs:^u_siso\.backward_branch$",
                   "implies:u_siso.backward_acs:u_siso.backward_enable"],
        "bad": True,
    },
    "row_reader_bad": {
        "site": "turbo_decoder.sv:322, chk2_we tied low, beside the row_reader mutant",
        "edits": [("turbo_schedule.sv",
                   "&& !row_prefetched && !hard\n",
                   "&& !row_prefetched\n"),
                  ("turbo_decoder.sv",
                   "assign chk2_we = chk_we;",
                   "assign chk2_we = 1'b0;")],
        "renames": ["turbo_decoder", "turbo_schedule"],
        "harness": "turbo_decoder",
        "own_reads": True,
        "lemmas": [r"^u_schedule\.row_(reader|prefetched|ready|requested|read_next|pipe_valid|pipe_entry|data)",
                   r"chk\d?_(ce|addr)$"],
        "bad": True,
    },
}


def mutate(name, rtl, output):
    mutant = MUTANTS[name]
    files = {}
    for file, old, new in mutant["edits"]:
        text = files.get(file) or open("%s/%s" % (rtl, file)).read()
        if text.count(old) != 1:
            raise SystemExit("mutants: %s: the text to change occurs %d times in %s"
                             % (name, text.count(old), file))
        files[file] = text.replace(old, new)
    for module in mutant["renames"]:
        file = module + ".sv"
        text = files.get(file) or open("%s/%s" % (rtl, file)).read()
        files[file] = text
    for file in list(files):
        text = files[file]
        for module in mutant["renames"]:
            text, count = re.subn(r"^(module|  )(\s*)%s\b" % module, r"\1\2%s_mutant" % module,
                                  text, flags=re.M)
        files[file] = text
    written = []
    for file, text in files.items():
        written.append("%s/%s" % (output, file.replace(".sv", "_mutant.sv")))
        open(written[-1], "w").write(text)
    return written


if __name__ == "__main__":
    print(" ".join(mutate(*sys.argv[1:])))
