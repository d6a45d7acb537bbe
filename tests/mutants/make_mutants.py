# Mutated modules for the formal checks

import pathlib
import re
import sys

MUTANTS = [
    ("rcal_fp_fma.sv", "rcal_fp_fma", "rcal_fp_fma_m4",
     "      result = {sign_2, 31'd0};\n",
     "      result = {sign_2, 31'd2};\n"),
    ("rcal_fitter_sequencer.sv", "rcal_fitter_sequencer", "rcal_fitter_sequencer_m90",
     "        SETUP: begin\n          if (pending == '0) begin\n",
     "        SETUP: begin\n          chain[0] <= first;\n          chain[1] <= second;\n"
     "          if (pending == '0) begin\n"),
]


def main():
    rtl = pathlib.Path(__file__).resolve().parents[2] / "rtl"
    output = pathlib.Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    for file_name, module, mutant, original_text, mutant_text in MUTANTS:
        text = (rtl / file_name).read_text()

        # Stop when the RTL no longer holds the text, so that a proof never
        # runs on a module that lost its mutation.
        header = re.compile(rf"^module {module}\b", re.MULTILINE)
        if text.count(original_text) != 1 or len(header.findall(text)) != 1:
            sys.exit(f"make_mutants: {file_name} no longer holds the text that {mutant} changes")
        text = header.sub(f"module {mutant}", text.replace(original_text, mutant_text))
        (output / f"{mutant}.sv").write_text(text)
        print(f"make_mutants: wrote {mutant}.sv")


if __name__ == "__main__":
    main()
