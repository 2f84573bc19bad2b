#!/usr/bin/env python3
"""Writes the target script's self-test cases in this folder: a small plan, views, DEFs and sign-off reports."""
import json, os, copy
OUT = os.path.dirname(os.path.abspath(__file__))
os.makedirs(OUT, exist_ok=True)
U = 1000
def d(v): return int(round(v * U))

plan = {
 "comment": "Small floorplan for the target script's self-test, lengths in um",
 "channel_max": 1.0, "m6_reserved_share_min": 0.3333, "slvt_share_max": 0.28,
 "blocks": {
  "bank_pair": {"size": [6.696, 2.16], "util_max": 0.7,
                "m6_reserved": [[0.18, 0.63], [1.53, 1.98]], "m6_top_band": [[0.9, 1.26]]},
  "parity_bank": {"size": [2.16, 4.86], "util_max": 0.7,
                  "m6_reserved": [[0.18, 0.63], [1.53, 1.98], [2.88, 3.33], [4.23, 4.68]],
                  "m6_top_band": [[0.9, 1.26], [3.6, 3.96]]},
  "bank_group": {"size": [18.252, 5.94], "util_max": 0.7, "column": [0.0, 0.0, 1.08, 5.94],
                 "m6_reserved": [[0.72, 1.17], [2.07, 2.52], [3.42, 3.87], [4.77, 5.22]],
                 "m6_top_band": [[1.44, 1.8], [4.14, 4.5]]}}}
json.dump(plan, open(os.path.join(OUT, "plan.json"), "w"), indent=1)
thin = copy.deepcopy(plan)
thin["blocks"]["parity_bank"]["m6_reserved"] = [[0.18, 0.45], [1.53, 1.8], [2.88, 3.15], [4.23, 4.5]]
json.dump(thin, open(os.path.join(OUT, "plan_thin_bands.json"), "w"), indent=1)

os.makedirs(os.path.join(OUT, "views"), exist_ok=True)
def lef(name, w, h, path):
    open(path, "w").write("VERSION 5.8 ;\nMACRO %s\n  CLASS BLOCK ;\n  SIZE %g BY %g ;\nEND %s\nEND LIBRARY\n" % (name, w, h, name))
lef("bank_pair", 6.696, 2.16, os.path.join(OUT, "views", "bank_pair.lef"))
lef("parity_bank", 2.16, 4.86, os.path.join(OUT, "views", "parity_bank.lef"))
lef("fakeram_mini", 2.16, 1.08, os.path.join(OUT, "fakeram_mini.lef"))

CASE_DEFS = []
def case_def(case, level):
    os.makedirs(os.path.join(OUT, case), exist_ok=True)
    path = os.path.join(OUT, case, level + ".def")
    CASE_DEFS.append((case, level, path))
    return path

def write_def(path, design, die, comps, blockages, special, nets, raw_nets=None):
    L = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN %s ;" % design,
         "UNITS DISTANCE MICRONS %d ;" % U, "DIEAREA ( 0 0 ) ( %d %d ) ;" % (d(die[0]), d(die[1]))]
    L.append("COMPONENTS %d ;" % len(comps))
    for name, master, x, y, o in comps:
        L.append("    - %s %s + PLACED ( %d %d ) %s ;" % (name, master, d(x), d(y), o))
    L.append("END COMPONENTS")
    L.append("BLOCKAGES %d ;" % len(blockages))
    for b0, b1 in blockages:
        L.append("    - LAYER M6 RECT ( 0 %d ) ( %d %d ) ;" % (d(b0), d(die[0]), d(b1)))
    L.append("END BLOCKAGES")
    L.append("SPECIALNETS 1 ;")
    L.append("    - VDD ( * VDD ) + USE POWER")
    first = True
    for layer, width, (x0, y0), (x1, y1) in special:
        L.append("      %s %s %d + SHAPE STRIPE ( %d %d ) ( %d %d )" % ("+ ROUTED" if first else "NEW", layer, d(width), d(x0), d(y0), d(x1), d(y1)))
        first = False
    L[-1] += " ;"
    L.append("END SPECIALNETS")
    body = raw_nets if raw_nets is not None else []
    if raw_nets is None:
        for name, conns, wires in nets:
            head = "    - %s %s + USE SIGNAL" % (name, " ".join("( %s %s )" % c for c in conns))
            if not wires:
                body.append(head + " ;")
                continue
            body.append(head)
            for k, w in enumerate(wires):
                body.append("      %s %s" % ("+ ROUTED" if k == 0 else "NEW", w))
            body[-1] += " ;"
    L.append("NETS %d ;" % sum(1 for l in body if l.startswith("    - ")))
    L += body
    L.append("END NETS")
    L.append("END DESIGN")
    open(path, "w").write("\n".join(L) + "\n")

def pair_comps(n_flops, n_slvt_inv, flop="SDFHx4_ASAP7_75t_R"):
    comps = [("u_ram0", "fakeram_mini", 0.216, 0.54, "N")]
    for i in range(n_flops):
        comps.append(("r%d" % i, flop, 2.484 + (i % 2) * 1.782, 0.27 * (i // 2), "N"))
    for i in range(n_slvt_inv):
        comps.append(("u_inv%d" % i, "INVx1_ASAP7_75t_SL", 6.048 + 0.162 * i, 0.0, "N"))
    for i in range(4):
        comps.append(("TAP_%d" % i, "TAPCELL_ASAP7_75t_R", 0.0, 0.27 * i, "N"))
    comps.append(("FILLER_0", "FILLER_ASAP7_75t_R", 6.48, 0.27, "N"))
    comps.append(("FILLER_1", "DECAPx10_ASAP7_75t_R", 5.4, 1.89, "N"))
    return comps

ok_wires = ["M5 ( 3000 700 ) ( 3000 1400 )", "M6 ( 3000 750 ) ( 5000 750 )", "M5 ( 3000 750 ) VIA56", "M2 ( 2500 100 ) ( 3000 100 )"]
pair_nets = [("n1", [("r0", "QN"), ("r1", "SI")], ok_wires), ("n2", [("u_inv0", "Y"), ("r2", "D")], ["M2 ( 6100 100 ) ( 6300 100 ) VIA23", "M3 ( 6300 100 ) ( * 500 )"])]
pair_special = [("M6", 0.1, (0, 1.4), (6.696, 1.4)), ("M6", 0.1, (0, 0.05), (6.696, 0.05))]
bands_pair = plan["blocks"]["bank_pair"]["m6_reserved"] + plan["blocks"]["bank_pair"]["m6_top_band"]
good = os.path.join(OUT, "good")
os.makedirs(good, exist_ok=True)
write_def(os.path.join(good, "bank_pair.def"), "bank_pair", (6.696, 2.16), pair_comps(12, 2), bands_pair, pair_special, pair_nets)
write_def(case_def("pair_full", "bank_pair"), "bank_pair", (6.696, 2.16), pair_comps(20, 2), bands_pair, pair_special, pair_nets)
band_nets = [("n1", [("r0", "QN"), ("r1", "SI")], ["M6 ( 3000 1700 ) ( 5000 1700 )", "M5 ( 3000 1700 ) VIA56"])]
write_def(case_def("pair_band_metal", "bank_pair"), "bank_pair", (6.696, 2.16), pair_comps(12, 2), bands_pair, pair_special, band_nets)
garbled = ["    - n1 ( r0 QN ) ( r1 SI ) + USE SIGNAL", "      + ROUTED M2 ( 2500 100 ) ( 3000 100 ) @@ ;"]
write_def(case_def("def_garbled", "bank_pair"), "bank_pair", (6.696, 2.16), pair_comps(12, 2), bands_pair, pair_special, None, raw_nets=garbled)

def parity_comps(n_flops, flop):
    comps = [("u_ram%d" % i, "fakeram_mini", 0.0, 0.54 + 2.43 * i, "N") for i in range(2)]
    for i in range(n_flops):
        comps.append(("p%d" % i, flop if i % 3 == 0 else "SDFHx4_ASAP7_75t_R", 0.0, 1.62 + 0.27 * i, "N"))
    comps.append(("TAP_0", "TAPCELL_ASAP7_75t_R", 2.052, 0.0, "N"))
    return comps
bands_parity = plan["blocks"]["parity_bank"]["m6_reserved"] + plan["blocks"]["parity_bank"]["m6_top_band"]
parity_nets = [("m1", [("p0", "QN"), ("p1", "SI")], ["M6 ( 100 2700 ) ( 2000 2700 )", "M6 ( 100 2700 ) VIA67"])]
parity_special = [("M6", 0.1, (0, 0.09), (2.16, 0.09))]
write_def(os.path.join(good, "parity_bank.def"), "parity_bank", (2.16, 4.86), parity_comps(4, "SDFHx4_ASAP7_75t_R"), bands_parity, parity_special, parity_nets)
write_def(case_def("parity_slvt", "parity_bank"), "parity_bank", (2.16, 4.86), parity_comps(4, "SDFHx4_ASAP7_75t_SL"), bands_parity, parity_special, parity_nets)

top = plan["blocks"]["bank_group"]
def top_comps(east=11.016):
    comps = [("u_pair0", "bank_pair", 1.08, 3.24, "N"), ("u_pair1", "bank_pair", east, 3.24, "FN"),
             ("u_pair2", "bank_pair", 1.08, 0.54, "FS"), ("u_pair3", "bank_pair", east, 0.54, "S"),
             ("u_parity", "parity_bank", 8.316, 0.54, "N")]
    comps += [("t%d" % i, "BUFx2_ASAP7_75t_R", 0.0, 0.27 * i, "N") for i in range(8)]
    comps += [("t_sl%d" % i, "BUFx2_ASAP7_75t_SL", 0.27, 0.27 * i, "N") for i in range(2)]
    return comps
top_special = [("M7", 0.1, (0, 0.3), (18.252, 0.3))]
over_band = "M6 ( 500 4300 ) ( 12000 4300 )"
top_nets = [("k1", [("t0", "Y"), ("u_pair0", "cmd_op[0]")], [over_band, "M5 ( 500 4300 ) VIA56", "M6 ( 12000 4300 ) VIA67"]),
            ("k2", [("t1", "Y"), ("u_parity", "cmd_op[0]")], ["M4 ( 300 2700 ) ( 9000 2700 )", "M7 ( 9000 100 ) ( 9000 5000 )"])]
write_def(os.path.join(good, "bank_group.def"), "bank_group", (18.252, 5.94), top_comps(), [], top_special, top_nets)
write_def(case_def("top_wide_channel", "bank_group"), "bank_group", (19.332, 5.94), top_comps(11.556), [], top_special, top_nets)
cross = [("k4", [("t3", "Y"), ("t4", "A")], ["M6 ( 500 3000 ) ( 8100 3000 )", "M6 ( 8100 3000 ) ( 8100 3600 )"])]
write_def(case_def("top_band_crossed", "bank_group"), "bank_group", (18.252, 5.94), top_comps(), [], top_special, top_nets + cross)
over = [("k3", [("t2", "Y"), ("u_pair2", "cmd_op[0]")], ["M6 ( 500 2000 ) ( 5000 2000 )"])]
write_def(case_def("top_m6_over_pair", "bank_group"), "bank_group", (18.252, 5.94), top_comps(), [], top_special, top_nets + over)
unrouted = [(n, c, []) for n, c, w in top_nets]
write_def(case_def("top_unrouted", "bank_group"), "bank_group", (18.252, 5.94), top_comps(), [], top_special, unrouted)

import hashlib
def signoff(folder, vdd_pct, vss_pct, drop_vss_log=False, no_ir=False, layout=None):
    level = os.path.basename(folder)
    layout = layout or os.path.join(good, level + ".def")
    inputs = {"build/%s/9_eco.def" % level: hashlib.sha256(open(layout, "rb").read()).hexdigest()}
    os.makedirs(os.path.join(folder, "ir"), exist_ok=True)
    items = [{"name": "drop/VDD", "status": "pass", "text": "%.5f %% (at most 1), %.2f mV at u1 (1.0, 1.0)" % (vdd_pct, 7 * vdd_pct)},
             {"name": "drop/VSS", "status": "pass", "text": "%.5f %% (at most 1), %.2f mV at u2 (1.0, 1.0)" % (vss_pct, 7 * vss_pct)}]
    checks = {"bench": {"status": "pass", "items": []}}
    if not no_ir:
        checks["ir"] = {"status": "pass", "items": items}
    json.dump({"name": level, "verdict": "FAIL", "checks": checks, "inputs": inputs}, open(os.path.join(folder, "report.json"), "w"), indent=1)
    for rail, pct, supply in (("VDD", vdd_pct, 0.7), ("VSS", vss_pct, 0.0)):
        path = os.path.join(folder, "ir", rail + ".log")
        if rail == "VSS" and drop_vss_log:
            if os.path.exists(path):
                os.remove(path)
            continue
        drop = 0.007 * pct
        open(path, "w").write("########## IR report #################\nNet              : %s\nCorner           : default\n"
                              "Supply voltage   : %.2e V\nWorstcase IR drop: %.2e V\nPercentage drop  : %.2f %%\n"
                              "######################################\n" % (rail, supply, drop, pct))
signoff(os.path.join(good, "signoff", "bank_pair"), 0.41514, 0.35543)
signoff(os.path.join(good, "signoff", "parity_bank"), 0.57514, 0.78614)
signoff(os.path.join(good, "signoff", "bank_group"), 1.2, 1.5)
signoff(os.path.join(OUT, "ir_over", "bank_group"), 1.2, 2.4)
signoff(os.path.join(OUT, "ir_no_vss_log", "parity_bank"), 0.57514, 0.78614, drop_vss_log=True)
signoff(os.path.join(OUT, "ir_no_section", "bank_pair"), 0.41514, 0.35543, no_ir=True)
signoff(os.path.join(OUT, "ir_stale", "bank_pair"), 0.41514, 0.35543, layout=os.path.join(OUT, "pair_full", "bank_pair.def"))
figures = {"bank_pair": (0.41514, 0.35543), "parity_bank": (0.57514, 0.78614), "bank_group": (1.2, 1.5)}
for case, level, path in CASE_DEFS:
    signoff(os.path.join(OUT, case, "signoff", level), *figures[level], layout=path)

def bench(path, figures):
    json.dump({"name": "bank_group", "figures": figures}, open(path, "w"), indent=1)
bench(os.path.join(good, "bench.json"), {"bench_lookup_rate": 2.0, "bench_min_lookup_rate": 1.95, "bench_max_lookup_rate": 2.0,
      "bench_lookup_latency_max": 12.0, "bench_min_lookup_latency_max": 12.0, "bench_max_lookup_latency_max": 13.0})
bench(os.path.join(OUT, "bench_slow.json"), {"bench_lookup_rate": 1.8, "bench_lookup_latency_max": 15.0})
bench(os.path.join(OUT, "bench_no_rate.json"), {"bench_lookup_latency_max": 12.0})

common = ("--plan {case}/plan.json --views {case}/views --lef {case}/fakeram_mini.lef "
          "--def bank_pair={case}/good/bank_pair.def --def parity_bank={case}/good/parity_bank.def "
          "--def bank_group={case}/good/bank_group.def --signoff bank_pair={case}/good/signoff/bank_pair "
          "--signoff parity_bank={case}/good/signoff/parity_bank --signoff bank_group={case}/good/signoff/bank_group "
          "--bench {case}/good/bench.json")
cases = [
 ("good", "", []),
 ("pair_full", "--def bank_pair={case}/pair_full/bank_pair.def --signoff bank_pair={case}/pair_full/signoff/bank_pair", ["utilization:bank_pair", "util+macros:bank_pair"]),
 ("parity_slvt", "--def parity_bank={case}/parity_slvt/parity_bank.def --signoff parity_bank={case}/parity_slvt/signoff/parity_bank", ["slvt:parity_bank"]),
 ("pair_band_metal", "--def bank_pair={case}/pair_band_metal/bank_pair.def --signoff bank_pair={case}/pair_band_metal/signoff/bank_pair", ["m6_reserved:bank_pair"]),
 ("parity_thin_bands", "--plan {case}/plan_thin_bands.json", ["m6_reserved:parity_bank"]),
 ("top_wide_channel", "--def bank_group={case}/top_wide_channel/bank_group.def --signoff bank_group={case}/top_wide_channel/signoff/bank_group", ["channels:bank_group"]),
 ("top_band_crossed", "--def bank_group={case}/top_band_crossed/bank_group.def --signoff bank_group={case}/top_band_crossed/signoff/bank_group", ["m6_top:bank_group"]),
 ("top_m6_over_pair", "--def bank_group={case}/top_m6_over_pair/bank_group.def --signoff bank_group={case}/top_m6_over_pair/signoff/bank_group", ["m6_top:bank_group"]),
 ("top_unrouted", "--def bank_group={case}/top_unrouted/bank_group.def --signoff bank_group={case}/top_unrouted/signoff/bank_group", ["m6_top:bank_group"]),
 ("ir_over", "--signoff bank_group={case}/ir_over/bank_group", ["ir_sum:VSS"]),
 ("ir_no_vss_log", "--signoff parity_bank={case}/ir_no_vss_log/parity_bank", ["ir_drop:parity_bank", "ir_sum:VDD", "ir_sum:VSS"]),
 ("ir_no_section", "--signoff bank_pair={case}/ir_no_section/bank_pair", ["ir_drop:bank_pair", "ir_sum:VDD", "ir_sum:VSS"]),
 ("ir_stale", "--signoff bank_pair={case}/ir_stale/bank_pair", ["ir_drop:bank_pair", "ir_sum:VDD", "ir_sum:VSS"]),
 ("ir_no_top_run", "--signoff bank_group={case}/no_such_folder", ["ir_drop:bank_group", "ir_sum:VDD", "ir_sum:VSS"]),
 ("bench_slow", "--bench {case}/bench_slow.json", ["lookup_latency_max:bank_group", "lookup_rate:bank_group"]),
 ("bench_no_rate", "--bench {case}/bench_no_rate.json", ["bench:bank_group"]),
 ("bench_missing", "--bench {case}/no_such_report.json", ["bench:bank_group"]),
 ("def_garbled", "--def bank_pair={case}/def_garbled/bank_pair.def --signoff bank_pair={case}/def_garbled/signoff/bank_pair", ["def:bank_pair"]),
 ("def_missing", "--def parity_bank={case}/no_such.def", ["def:parity_bank", "ir_drop:parity_bank", "ir_sum:VDD", "ir_sum:VSS"]),
 ("plan_missing", "--plan {case}/no_such_plan.json", ["setup:"]),
]
json.dump({"common": common, "cases": [{"name": n, "args": a, "expect": e} for n, a, e in cases]},
          open(os.path.join(OUT, "cases.json"), "w"), indent=1)
