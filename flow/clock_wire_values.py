"""Wire values of the routed clock nets against the placement estimate, from two SPEF files.

python3 flow/clock_wire_values.py NAMES ESTIMATE.spef EXTRACTED.spef
"""
import sys

# Wire values of the estimate (met3 and met4, the kit's platform values), per micron
ESTIMATE_RES_KOHM = 1.567e-04
ESTIMATE_CAP_PF = (2.14962e-04 + 1.48128e-04) / 2


def nets(path, wanted):
    """Total capacitance (pF) and summed resistance (kohm) of each wanted net."""
    result = {}
    units = {"PF": 1.0, "FF": 1e-3}
    res_units = {"OHM": 1e-3, "KOHM": 1.0}
    cap_scale, res_scale = 1.0, 1e-3
    names = {}
    name = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_scale = float(words[1]) * units[words[2]]
            elif key == "*R_UNIT":
                res_scale = float(words[1]) * res_units[words[2]]
            elif key.startswith("*") and len(words) == 2 and section is None and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*NAME_MAP":
                section = None
            elif key == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                name = net if net in wanted else None
                if name:
                    result[name] = [float(words[2]) * cap_scale, 0.0]
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN"):
                section = None
            elif key == "*END":
                name = None
                section = None
            elif section == "res" and name and len(words) >= 4:
                result[name][1] += float(words[3]) * res_scale
    return result


def main():
    wanted = set(line.strip().replace("\\", "") for line in open(sys.argv[1]) if line.strip())
    estimate = nets(sys.argv[2], wanted)
    extracted = nets(sys.argv[3], wanted)
    common = [n for n in estimate if n in extracted and estimate[n][0] > 0]
    buckets = [(0, 0.02), (0.02, 0.05), (0.05, 0.1), (0.1, 0.2), (0.2, 10)]
    print("estimated wire pF   nets   estimate pF  extracted pF  ratio C  ratio R  extracted R per estimated um (ohm)")
    for low, high in buckets + [(0, 10)]:
        chosen = [n for n in common if low <= estimate[n][0] < high]
        if not chosen:
            continue
        ce = sum(estimate[n][0] for n in chosen)
        cx = sum(extracted[n][0] for n in chosen)
        re = sum(estimate[n][1] for n in chosen)
        rx = sum(extracted[n][1] for n in chosen)
        length = ce / ESTIMATE_CAP_PF
        print(f"{low:5.2f} to {high:5.2f}   {len(chosen):5d}  {ce:11.3f}  {cx:12.3f}  {cx / ce:7.2f}  {rx / re if re else 0:7.2f}  "
              f"{rx / length * 1e3:8.4f}   C per estimated um {cx / length * 1e3:.4f} fF")


main()
