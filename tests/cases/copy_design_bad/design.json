{
  "top": "bad",
  "files": ["rtl/missing.sv"],
  "bench": {"top": "bad_tb", "files": ["tb/missing_tb.sv"], "data": []},
  "model": "model/missing.py"
}
