{
  "top": "merged_pair",
  "files": ["tests/cases/rtl_merged_register/merged_pair.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.695, "target_ns": 8.695}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "merged_pair_tb", "files": ["tests/cases/rtl_merged_register/merged_pair_tb.sv"], "inc": [], "data": [],
            "seconds": 2, "plusargs": ["+run=basic"]},
  "spec": null,
  "model": null,
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
