{
  "top": "scratch_pair",
  "files": ["build/scratch_pair/scratch_pair.v"],
  "inc": [],
  "clocks": [
    {"port": "west_bank_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "east_bank_clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": null,
  "bench": null,
  "spec": null,
  "model": null,
  "macros": ["fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "runs/scratch_pair/config.mk", "sdc": ["runs/scratch_pair/scratch_pair.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
