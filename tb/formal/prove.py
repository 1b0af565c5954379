import glob
import os
import re
import subprocess
import sys
import time

from mutants import MUTANTS, mutate

name, work, seconds = sys.argv[1], sys.argv[2], int(sys.argv[3])
mutant = MUTANTS[name]
harness = mutant["harness"]
folder = os.path.abspath(os.path.join(work, name))
os.makedirs(folder, exist_ok=True)
for old in glob.glob(folder + "/*_mutant.sv"):
    os.remove(old)

print("%s: %s" % (name, mutant["site"]))
mutated = mutate(name, "rtl", folder)

# design under proof, flattened, with memories as registers
packages = ["rtl/ldpc_tables_pkg.sv", "rtl/turbo_trellis.sv"]
units = sorted(set(glob.glob("rtl/*.sv")) - set(packages))
if harness == "start_code":
    top = "start_code_equiv"
    sources = ["rtl/input_buffer.sv", "rtl/decoder_control.sv"] + mutated + ["tb/formal/start_code_equiv.sv"]
    defines = ""
else:
    top = "decoder_equiv"
    sources = packages + units + mutated + ["tb/formal/read_model.sv", "tb/formal/decoder_equiv.sv"]
    defines = "-DCLEAN=%s -DMUTANT=%s_mutant" % (harness, harness)
    if mutant.get("own_reads"):
        defines += " -DOWN_READS"
elaborated = folder + "/elaborated.il"
script = ("read_slang --top %s %s %s; "
          "hierarchy -top %s; proc; flatten; memory_collect; memory_map; opt_clean; "
          "write_rtlil %s" % (top, defines, " ".join(os.path.abspath(source) for source in sources),
                              top, elaborated))
result = subprocess.run(["yosys", "-q", "-l", folder + "/elaborate.log", "-p", script],
                        stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
if result.returncode != 0:
    print("%s: ERROR, elaboration failed (%s/elaborate.log)" % (name, folder))
    sys.exit(2)

model = elaborated
result = subprocess.run([sys.executable, os.path.dirname(__file__) + "/one_clock.py", elaborated],
                        stdout=open(folder + "/one_clock.txt", "w"), stderr=subprocess.STDOUT)
if result.returncode != 0:
    print("%s: ERROR, %s" % (name, open(folder + "/one_clock.txt").read().strip()))
    sys.exit(2)
if "lemmas" in mutant:
    strengthened = folder + "/lemmas.il"
    result = subprocess.run([sys.executable, os.path.dirname(__file__) + "/lemmas.py", model,
                             strengthened] + mutant["lemmas"], stdout=open(folder + "/lemmas.txt", "w"))
    if result.returncode != 0:
        print("%s: ERROR, no register lemmas (%s/lemmas.txt)" % (name, folder))
        sys.exit(2)
    print(open(folder + "/lemmas.txt").readline().strip())
    model = strengthened

# Registers without a reset start at zero in both copies, and the harness holds reset in the
# first cycle. Reads past the end of a memory whose depth is no power of two, and indexed
# selects past the end of a vector, read zero in both copies, as they would otherwise be free
# and differ. PDR either proves the assertions for
# every reachable state or gives a trace.
open(folder + "/proof.sby", "w").write("""[options]
mode prove
timeout %d

[engines]
abc pdr

[script]
read_rtlil %s
setundef -zero -init
setundef -zero -undriven
prep -top %s
techmap t:$shiftx
setundef -zero -init
setundef -zero
""" % (seconds, model, top))

start = time.time()
subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, stdout=open(folder + "/sby.log", "w"),
               stderr=subprocess.STDOUT)
elapsed = time.time() - start
log = open(folder + "/sby.log").read()
done = re.search(r"DONE \((\w+), rc=\d+\)", log)
status = done.group(1) if done else "ERROR"
frames = re.findall(r"engine_0: (\d+) : ", log)

if status == "PASS":
    print("%s: PROVED, equivalent at the harness's outputs (%.0f s)" % (name, elapsed))
    sys.exit(0)
if status == "FAIL":
    trace = folder + "/proof/engine_0/trace.vcd"
    if os.path.exists(trace):
        subprocess.run([sys.executable, os.path.dirname(__file__) + "/first_difference.py", trace])
    step = re.search(r"failed assertion (\S+) .* step (\d+)", log)
    if step and "lemma" in step.group(1):
        print("%s: UNDECIDED, a register outside the exceptions differs at step %s (%.0f s, %s/proof/engine_0/trace.vcd)"
              % (name, step.group(2), elapsed, folder))
        sys.exit(2)
    print("%s: COUNTEREXAMPLE at step %s (%.0f s, %s/proof/engine_0/trace.vcd)"
          % (name, step.group(2) if step else "?", elapsed, folder))
    sys.exit(1)
print("%s: UNDECIDED, %s after %.0f s, PDR reached frame %s" % (name, status, elapsed, max(int(frame) for frame in frames) if frames else "none"))
sys.exit(2)
