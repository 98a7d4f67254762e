"""Summary of make port-figures: the ready probe's figures and the rates.

Reads the logs in the folder given and prints one line per figure. A log
without the line that a figure needs stops the summary with an error.
"""
import pathlib
import re
import sys


def need(pattern, text, log):
    found = re.findall(pattern, text, re.M)
    if not found:
        sys.exit(f"port-figures: {log.name} has no line matching {pattern!r}")
    return found


def main(folder):
    folder = pathlib.Path(folder)
    logs = sorted(folder.glob("*.log"))
    if not logs:
        sys.exit(f"port-figures: no log in {folder}")
    sweep_edges, sweep_spread, stretch_spread = [], 0, 0
    fall_most, rise_most, ended = 0, 0, 0
    rise_by_run = {}
    minsize, top, slices, aligned, byte = [], [], [], None, None
    for log in logs:
        text = log.read_text()
        if log.name.startswith("probe_"):
            for least, most, spread in need(r"^PROBE sweep: \d+ sweeps after a reset, readys rose at edge (\d+) to (\d+) "
                                            r"after the first edge with rst_n high, (\d+) cycles apart at most", text, log):
                if int(most) < int(least):   # no sweep seen in this run
                    continue
                sweep_edges += [int(least), int(most)]
                sweep_spread = max(sweep_spread, int(spread))
            stretch_spread = max(stretch_spread, int(need(r"^PROBE low stretch: \d+ stretches, readys rose (\d+)", text, log)[0]))
            fall, first = need(r"^PROBE fall: \d+ pauses, pl_ready low (\d+) cycles at most after the beat's transfer, "
                               r"(\d+) pauses ended first", text, log)[0]
            fall_most, ended = max(fall_most, int(fall)), ended + int(first)
            rise = int(need(r"^PROBE rise: \d+ pauses, pl_ready high (\d+)", text, log)[0])
            rise_most = max(rise_most, rise)
            rise_by_run[log.name[len("probe_"):-len(".log")]] = rise
        elif log.name.startswith("minsize_"):
            minsize.append(float(need(r"^FIGURE minsize_gbps (\S+)", text, log)[0]))
        else:
            rate = float(need(r"^FIGURE throughput_gbps (\S+)", text, log)[0])
            per_slice = [float(x) for x in need(r"^workload: slice \d takes (\S+) Gb/s", text, log)]
            if len(per_slice) != 4:
                sys.exit(f"port-figures: {log.name} gives {len(per_slice)} slice rates, not 4")
            if log.name.startswith("workload_"):
                top.append(rate)
                slices += per_slice
            elif log.name.startswith("aligned_"):
                aligned = rate
            elif log.name.startswith("byte_"):
                byte = rate
    if not (sweep_edges and minsize and top and aligned is not None and byte is not None):
        sys.exit("port-figures: a group of runs is missing")
    print(f"sweep after reset: readys rise at edge {min(sweep_edges)} to {max(sweep_edges)}, "
          f"{sweep_spread} cycles apart at most")
    print(f"stretches of every ready low (BIST): readys rise {stretch_spread} cycles apart at most")
    print(f"pause: pl_ready low at most {fall_most} cycles after the beat's transfer ({ended} pauses ended first)")
    print(f"pause: pl_ready high at most {rise_most} cycles after the completion's transfer; by run: "
          + ", ".join(f"{run} {rise}" for run, rise in sorted(rise_by_run.items())))
    print(f"minimum-size rate, seeds 1 to {len(minsize)}: {min(minsize):.1f} to {max(minsize):.1f} Gb/s")
    print(f"workload, seeds 1 to {len(top)}: top {min(top):.1f} to {max(top):.1f} Gb/s, "
          f"each slice {min(slices):.1f} to {max(slices):.1f} Gb/s")
    print(f"workload, seed 1: 64-byte aligned {aligned:.1f} Gb/s, any byte {byte:.1f} Gb/s")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: port_figures.py FOLDER")
    main(sys.argv[1])
