{
  "top": "tiny_counter",
  "files": ["src/rtl/tiny_counter.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tiny_counter_tb",
    "files": ["src/tb/tiny_counter_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": ["+test=count"]
  }
}
