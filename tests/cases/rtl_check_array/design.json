{
  "top": "array_order",
  "files": ["array_order.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 10, "target_ns": 10}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": null,
  "model": null,
  "macros": [],
  "platform": "sky130hd",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
