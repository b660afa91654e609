import filecmp
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def differences(left: Path, right: Path) -> list[str]:
    compare = filecmp.dircmp(left, right)
    found = [f"only in {left}: {name}" for name in compare.left_only]
    found += [f"only in {right}: {name}" for name in compare.right_only]
    found += [f"differs: {left / name}" for name in compare.diff_files]
    for name in compare.common_dirs:
        found += differences(left / name, right / name)
    return found


def main() -> int:
    with tempfile.TemporaryDirectory() as scratch:
        tree = Path(scratch)
        shutil.copytree(ROOT / "model", tree / "model", ignore=shutil.ignore_patterns("__pycache__"))
        (tree / "rtl").mkdir()
        shutil.copy(ROOT / "rtl" / "mvi_pkg.sv", tree / "rtl")
        (tree / "tests" / "cases").mkdir(parents=True)

        # REGENERATE
        for generator in ("gen_region_cases.py", "gen_top_cases.py"):
            subprocess.run([sys.executable, str(tree / "model" / generator)], check=True, cwd=tree)

        # COMPARE WITH THE COMMITTED CASES
        found = []
        for level in ("region", "top"):
            found += differences(ROOT / "tests" / "cases" / level, tree / "tests" / "cases" / level)
    for line in found:
        print(line)
    print("cases match their generators" if not found else f"{len(found)} differences")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
