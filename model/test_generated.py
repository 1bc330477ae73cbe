# ============================================================================
# test_generated.py : generated files agree with their generators
# ============================================================================
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def test_twiddle_table_matches_model():
    script = ROOT / "model" / "write_twiddle_table.py"
    result = subprocess.run([sys.executable, str(script), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr

