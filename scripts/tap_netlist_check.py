#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL_FILES = ["rtl/common/smb_sync.sv", "rtl/top/smb_tap.sv"]
FLOP = re.compile(r"^\s*DFF\w+\s+\\(\S+?)\$_\w+_\s*\((.*?)\);", re.S | re.M)
OUTPUT_PIN = re.compile(r"\.(Q|QN)\(([^)]*)\)")

# the RTL and the netlist share all inputs. neither starts from a known state, and the outputs are compared
# from the first falling tck edge after rst_n has been low and five rising edges have then sampled tms high
# with rst_n high, which is what clears the registers that act on the core.
WRAPPER = """\
module tap_after_reset (
  input logic        tck,
  input logic        rst_n,
  input logic        tms,
  input logic        tdi,
  input logic        mbist_done,
  input logic        mbist_pass,
  input logic [47:0] mbist_fail
);
  logic rtl_tdo, rtl_test_mode, rtl_toggle, rtl_reset;
  logic net_tdo, net_test_mode, net_toggle, net_reset;

  smb_tap_rtl u_rtl (.tck, .rst_n, .tms, .tdi, .tdo(rtl_tdo), .test_mode(rtl_test_mode), .mbist_start_toggle(rtl_toggle),
                     .logic_reset(rtl_reset), .mbist_done, .mbist_pass, .mbist_fail);
  smb_tap u_net (.tck, .rst_n, .tms, .tdi, .tdo(net_tdo), .test_mode(net_test_mode), .mbist_start_toggle(net_toggle),
                 .logic_reset(net_reset), .mbist_done, .mbist_pass, .mbist_fail);

  // a flop takes the value its input held in the step before the edge, so tms is taken from that step too
  logic tck_last = 1'b0;
  logic tms_last = 1'b0;
  logic [2:0] high_edges = 3'd0;
  logic cleared = 1'b0;
  logic settled = 1'b0;
  always @($global_clock) begin
    tck_last <= tck;
    tms_last <= tms;
    if (!rst_n) cleared <= 1'b1;
    if (!settled) begin
      if (!rst_n || !cleared) high_edges <= 3'd0;
      else if (tck && !tck_last) high_edges <= tms_last ? (high_edges == 3'd5 ? 3'd5 : high_edges + 3'd1) : 3'd0;
      if (!tck && tck_last && high_edges == 3'd5) settled <= 1'b1;
    end
  end

  always @(*) begin
    if (settled) begin
      assert (rtl_tdo == net_tdo);
      assert (rtl_test_mode == net_test_mode);
      assert (rtl_toggle == net_toggle);
      assert (rtl_reset == net_reset);
    end
  end
endmodule
"""


def run(command, log, cwd=None, env=None):
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env)
    if result.returncode != 0:
        sys.exit(f"{command[0]} failed, see {log}")


# slow corner views, unpacked as flow.mk does for synthesis
def copy_libraries(out):
    lib_dir = out / "lib"
    lib_dir.mkdir(parents=True, exist_ok=True)
    source_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    sources = [path for path in sorted(source_dir.glob("asap7sc7p5t_*_SS_nldm_*.lib*")) if "FAKE" not in path.name]
    if not sources:
        sys.exit(f"no ASAP7 Liberty files in {source_dir}")
    for source in sources:
        target = lib_dir / source.name.removesuffix(".gz")
        if target.is_file():
            continue
        if source.suffix == ".gz":
            with gzip.open(source, "rb") as packed, target.open("wb") as unpacked:
                shutil.copyfileobj(packed, unpacked)
        else:
            shutil.copy(source, target)
    return lib_dir


def synthesize(out, lib_dir):
    build = out / "synth"
    (build / "reports").mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, LEVEL="smb_tap", BUILD_DIR=str(build), LIB_COPY_DIR=str(lib_dir),
               RTL_FILES=" ".join(RTL_FILES))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("CLOCK_PERIOD_PS", "1000")
    run(["yosys", "-c", "flow/synth.tcl"], build / "synth.log", cwd=ROOT, env=env)
    return build / "1_synth.v"


# cells whose function the equivalence and the proof read: RVT and LVT, as synthesis maps to no other
def function_libraries(lib_dir):
    return [lib for lib in sorted(lib_dir.glob("*.lib")) if "_RVT_" in lib.name or "_LVT_" in lib.name]


def read_rtl():
    return [
        f"read_slang --top smb_tap --ignore-assertions {' '.join(str(ROOT / name) for name in RTL_FILES)}",
        "rename smb_tap smb_tap_rtl",
    ]


def read_netlist(lib_dir, netlist):
    return [f"read_liberty -ignore_miss_func {lib}" for lib in function_libraries(lib_dir)] + [f"read_verilog {netlist}"]


# register by register, each flip-flop of the netlist matched by name with the RTL's register. a register that
# differs is taken out and the induction is run again, to avoid a register resting on one that differs.
def check_registers(out, lib_dir, netlist):
    text = netlist.read_text()
    flops = FLOP.findall(text)
    aliases = []
    for name, pins in flops:
        for pin, net in OUTPUT_PIN.findall(pins):
            net = net.strip()
            if net.lstrip("\\") != name:
                aliases.append((name, f"~{net}" if pin == "QN" else net))
    if not flops:
        sys.exit(f"no flip-flops found in {netlist}")
    named = "".join(f"  (* keep *) wire \\{name} ;\n  assign \\{name} = {value};\n" for name, value in aliases)
    body, tail = text.rsplit("endmodule", 1)
    (out / "named.v").write_text(body + named + "endmodule" + tail)

    blacklist = out / "differs.txt"
    blacklist.write_text("")
    script = read_rtl() + [
        "hierarchy -top smb_tap_rtl; proc; flatten; splitnets; opt_clean",
        "rename smb_tap_rtl gold",
        "design -stash gold",
        *read_netlist(lib_dir, out / "named.v"),
        "hierarchy -top smb_tap; flatten; opt_clean",
        "rename smb_tap gate",
        "design -stash gate",
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        f"equiv_make -blacklist {blacklist} gold gate equiv",
        "hierarchy -top equiv",
        # the rst_n flops of both sides, with their clear taken as synchronous, since the SAT passes read no
        # asynchronous cell
        "async2sync",
        "equiv_simple -seq 2",
        "equiv_induct -seq 4",
        f"tee -o {out / 'status.txt'} equiv_status",
    ]
    (out / "registers.ys").write_text("\n".join(script) + "\n")

    differs = []
    while True:
        run(["yosys", "-s", str(out / "registers.ys")], out / "registers.log")
        status = (out / "status.txt").read_text()
        found = re.search(r"Found (\d+) \$equiv cells", status)
        points = int(found.group(1)) if found else 0
        unproven = re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold ", status)
        if not unproven:
            break
        differs += sorted(set(unproven))
        blacklist.write_text("".join(f"{name}\n" for name in differs))

    print(f"registers: {len(flops)} flip-flops, {points} points proved, {len(differs)} differ")
    for name in differs:
        print(f"  differs {name}")
    return points > 0 and not differs


def check_after_reset(out, lib_dir, netlist):
    (out / "tap_after_reset.sv").write_text(WRAPPER)
    script = read_rtl() + read_netlist(lib_dir, netlist) + [
        "read_verilog -formal -sv tap_after_reset.sv",
        "prep -top tap_after_reset",
    ]
    sby = [
        "[options]", "mode prove", "multiclock on", "",
        "[engines]", "abc pdr", "",
        "[script]", *script, "",
        "[files]", str(out / "tap_after_reset.sv"), "",
    ]
    (out / "after_reset.sby").write_text("\n".join(sby))
    log = out / "after_reset.log"
    with log.open("w") as handle:
        subprocess.run(["sby", "-f", "after_reset.sby"], stdout=handle, stderr=subprocess.STDOUT, cwd=out)
    text = log.read_text()
    passed = "DONE (PASS" in text
    failed = re.search(r"failed assertion .* at (\S+) step (\d+)", text)
    if passed:
        print("after reset: outputs proved equal after the TMS reset")
    elif failed:
        print(f"after reset: outputs differ at {failed.group(1)}, step {failed.group(2)}")
    else:
        print(f"after reset: the proof did not finish, see {log}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["registers", "after_reset", "all"])
    parser.add_argument("--netlist", type=Path, help="TAP netlist (default: smb_tap synthesized by flow/synth.tcl)")
    parser.add_argument("--out", type=Path, default=ROOT / "build/tap_check", help="work folder")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    lib_dir = copy_libraries(out)
    netlist = args.netlist.resolve() if args.netlist else synthesize(out, lib_dir)
    if not netlist.is_file():
        sys.exit(f"no netlist at {netlist}")

    results = []
    if args.check in ("registers", "all"):
        results.append(check_registers(out, lib_dir, netlist))
    if args.check in ("after_reset", "all"):
        results.append(check_after_reset(out, lib_dir, netlist))
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
