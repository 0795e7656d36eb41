# Per-layer fit of sign-off RC, and the routing stage's estimate against sign-off
# usage: python3 fit.py TAG [TAG...]  (in the scratch folder, after wires.py, spef.py and the OpenROAD sessions)
# The multipliers in multipliers.tcl come from the estimate on the stored guides.
import csv
import re
import sys

import numpy as np

LAYERS = ["met1", "met2", "met3", "met4"]
CUTS = ["mcon", "via", "via2", "via3"]
CORNERS = ["ss", "tt", "ff"]
LONG_SPAN = 300.0
TAGS = sys.argv[1:] or ["stored"]
MULTIPLIERS = "multipliers.tcl"
MULTIPLIERS_FROM = "stored"


def rows(path):
    with open(path) as table:
        return {row["net"].replace("\\", ""): row for row in csv.DictReader(table)}


def flow_rc(corner):
    layers, vias = {}, {}
    with open(f"build/platform/sky130hd/rc_{corner}.tcl") as rc:
        for line in rc:
            match = re.search(r"-(layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?", line)
            if match is None:
                continue
            kind, name, res, cap = match.groups()
            if kind == "layer":
                layers[name] = (float(res) * 1e3, float(cap) * 1e3)
            else:
                vias[name] = float(res) * 1e3
    return layers, vias


def spread(values):
    values = np.asarray(values)
    return f"{np.percentile(values, 10):.3f} | {np.median(values):.3f} | {np.percentile(values, 90):.3f}"


def groups(nets):
    return [("all", nets), ("short", [n for n in nets if span[n] <= LONG_SPAN]),
            ("long", [n for n in nets if span[n] > LONG_SPAN])]


def table(title, columns, group_rows):
    print(f"\n{title} (p10 | median | p90)\n")
    print("| nets | " + " | ".join(columns) + " |")
    print("|---" * (len(columns) + 1) + "|")
    for name, values in group_rows:
        print(f"| {name} | " + " | ".join(spread(v) for v in values) + " |")


def lengths(matrix, names):
    return ", ".join(f"{name} {value:.0f}" for name, value in zip(names, matrix.sum(0)))


def fit(matrix, target):
    solution, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    return solution


# routed lengths and sign-off
wires = rows("wires.csv")
signoff = {corner: rows(f"signoff_{corner}.csv") for corner in CORNERS}
nets = [n for n, w in wires.items()
        if w["type"] == "SIGNAL" and float(w["wire_um"]) > 0 and n in signoff["ss"]]
span = {n: float(wires[n]["span_um"]) for n in nets}
routed = np.array([[float(wires[n][layer]) for layer in LAYERS] for n in nets])
cuts = np.array([[float(wires[n][cut]) for cut in CUTS] for n in nets])
index = {n: i for i, n in enumerate(nets)}
print(f"{len(nets)} signal nets with wires, {sum(s > LONG_SPAN for s in span.values())} over {LONG_SPAN:.0f} um of span")
print(f"routed length um: {lengths(routed, LAYERS)}; vias: {lengths(cuts, CUTS)}")

# per-layer fit of sign-off C and R on routed length and via count
fitted = {}
for corner in CORNERS:
    layers, vias = flow_rc(corner)
    cap = np.array([float(signoff[corner][n]["total"]) for n in nets])
    res = np.array([float(signoff[corner][n]["res"]) for n in nets])
    matrix = np.hstack([routed, cuts])
    cap_fit = fit(matrix, cap)
    cap_length_only = fit(routed, cap)
    res_fit = fit(matrix, res)
    fitted[corner] = (cap_fit, cap_length_only, res_fit)
    print(f"\n### {corner}: per-layer fit of sign-off extraction\n")
    print("| layer | C flow fF/um | C fit fF/um | C ratio | C fit, lengths only | ratio | R flow ohm/um | R fit ohm/um | R ratio |")
    print("|---|---|---|---|---|---|---|---|---|")
    for i, layer in enumerate(LAYERS):
        r_flow, c_flow = layers[layer]
        print(f"| {layer} | {c_flow:.4f} | {cap_fit[i]:.4f} | {cap_fit[i] / c_flow:.3f} | {cap_length_only[i]:.4f} "
              f"| {cap_length_only[i] / c_flow:.3f} | {r_flow:.4f} | {res_fit[i]:.4f} | {res_fit[i] / r_flow:.3f} |")
    print("\n| via | C fit fF/via | R flow ohm | R fit ohm/via |\n|---|---|---|---|")
    for i, cut in enumerate(CUTS):
        print(f"| {cut} | {cap_fit[4 + i]:.4f} | {vias[cut]:.2f} | {res_fit[4 + i]:.2f} |")
    print("\nresidual, sign-off over fit per net (p10 | median | p90):\n")
    print("| nets | C, lengths and vias | C, lengths only | R |\n|---|---|---|---|")
    for name, group in groups(nets):
        picked = [index[n] for n in group]
        print(f"| {name} ({len(group)}) | {spread(cap[picked] / (matrix[picked] @ cap_fit))} "
              f"| {spread(cap[picked] / (routed[picked] @ cap_length_only))} "
              f"| {spread(res[picked] / (matrix[picked] @ res_fit))} |")

# estimate against sign-off
multipliers = [f"# set_layer_rc scaled by the multipliers fitted on the estimate {MULTIPLIERS_FROM} over all signal nets"]
for tag in TAGS:
    grt = rows(f"route_layers_{tag}.csv")
    common = [n for n in nets if n in grt]
    position = {n: i for i, n in enumerate(common)}
    long_rows = [position[n] for n in common if span[n] > LONG_SPAN]
    grt_length = np.array([[float(grt[n][layer]) / 1000.0 for layer in LAYERS] for n in common])
    grt_cuts = np.array([[float(grt[n][cut]) for cut in CUTS] for n in common])
    print(f"\n## estimate {tag}\n")
    print(f"global-route length um: {lengths(grt_length, LAYERS)}; vias: {lengths(grt_cuts, CUTS)}")
    ratios = grt_length.sum(0) / routed[[index[n] for n in common]].sum(0)
    print("global-route over routed length:", ", ".join(f"{l} {r:.3f}" for l, r in zip(LAYERS, ratios)))
    long_ratios = grt_length[long_rows].sum(0) / routed[[index[n] for n in common if span[n] > LONG_SPAN]].sum(0)
    print("the same on long nets:", ", ".join(f"{l} {r:.3f}" for l, r in zip(LAYERS, long_ratios)))
    for corner in CORNERS:
        layers, vias = flow_rc(corner)
        estimate = rows(f"estimate_{tag}_{corner}.csv")
        est_cap = np.array([float(estimate[n]["total"]) for n in common])
        est_res = np.array([float(estimate[n]["res"]) for n in common])
        ext_cap = np.array([float(signoff[corner][n]["total"]) for n in common])
        ext_res = np.array([float(signoff[corner][n]["res"]) for n in common])
        cap_terms = grt_length * np.array([layers[layer][1] for layer in LAYERS])
        res_terms = grt_length * np.array([layers[layer][0] for layer in LAYERS])
        # The estimate adds a via to every cell pin's stub, so its via part is what remains after the wires.
        via_part = est_res - res_terms.sum(1)
        print(f"\n### {corner}: estimate {tag} against sign-off\n")
        print(f"estimate C over flow C times global-route length: {spread(est_cap / cap_terms.sum(1))}; "
              f"via part of the estimate's R {via_part.sum():.0f} ohm against {(cuts @ [vias[c] for c in CUTS]).sum():.0f} "
              f"ohm of flow via R on the routed vias")
        print(f"sums over all nets, estimate/sign-off: {est_cap.sum() / ext_cap.sum():.3f} C, "
              f"{est_res.sum() / ext_res.sum():.3f} R")
        _, cap_per_um, res_per_um = fitted[corner]
        per_um_cap = cap_terms @ (cap_per_um / [layers[layer][1] for layer in LAYERS])
        per_um_res = res_terms @ (res_per_um[:4] / [layers[layer][0] for layer in LAYERS]) + via_part
        res_matrix = np.hstack([res_terms, via_part[:, None]])
        scales = {"all": (fit(cap_terms, ext_cap), fit(res_matrix, ext_res)),
                  "long": (fit(cap_terms[long_rows], ext_cap[long_rows]), fit(res_matrix[long_rows], ext_res[long_rows]))}
        cap_columns = [est_cap / ext_cap, per_um_cap / ext_cap] + [cap_terms @ scales[k][0] / ext_cap for k in scales]
        res_columns = [est_res / ext_res, per_um_res / ext_res] + [res_matrix @ scales[k][1] / ext_res for k in scales]
        names = ["estimate/sign-off", "after per-um ratios", "after multipliers fitted on all nets",
                 "after multipliers fitted on long nets"]
        picked = [(name, [position[n] for n in group]) for name, group in groups(common)]
        table("C", names, [(f"{name} ({len(p)})", [c[p] for c in cap_columns]) for name, p in picked])
        table("R", names, [(f"{name} ({len(p)})", [c[p] for c in res_columns]) for name, p in picked])
        print("\nmultipliers on set_layer_rc that bring the estimate to sign-off\n")
        print("| layer | C, all nets | R, all nets | C, long nets | R, long nets |\n|---|---|---|---|---|")
        for i, layer in enumerate(LAYERS + ["vias"]):
            c_all = f"{scales['all'][0][i]:.3f}" if i < 4 else ""
            c_long = f"{scales['long'][0][i]:.3f}" if i < 4 else ""
            print(f"| {layer} | {c_all} | {scales['all'][1][i]:.3f} | {c_long} | {scales['long'][1][i]:.3f} |")
        if tag == MULTIPLIERS_FROM:
            c_scale, r_scale = scales["all"]
            for i, layer in enumerate(LAYERS):
                r_flow, c_flow = layers[layer]
                multipliers.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance "
                                   f"{r_flow * r_scale[i] / 1e3:.6e} -capacitance {c_flow * c_scale[i] / 1e3:.6e}")
            for cut in CUTS:
                multipliers.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {vias[cut] * r_scale[4] / 1e3:.6e}")
with open(MULTIPLIERS, "w") as out:
    out.write("\n".join(multipliers) + "\n")
