import pathlib
import re
import sys

# The kit ships models of the RVT cells only. The LVT and SLVT cells share their function, so
# they are copies under the flavour's name, and the primitives stay with the first copy.
FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["R", "L", "SL"]


def main():
    if len(sys.argv) != 3:
        print("ERROR usage: cell_models.py KIT_MODEL_FOLDER OUT")
        sys.exit(2)
    folder, out_path = pathlib.Path(sys.argv[1]), sys.argv[2]
    texts = []
    for group in FILES:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not found:
            print(f"ERROR no {group} model in {folder}")
            sys.exit(2)
        texts.append(found[-1].read_text())
    empty = folder / "empty.v"
    if not empty.exists():
        print(f"ERROR no {empty}")
        sys.exit(2)

    modules = []
    primitives = []
    for text in texts:
        primitives += re.findall(r"^primitive\b.*?^endprimitive\b", text, flags=re.S | re.M)
        modules += re.findall(r"^module\b.*?^endmodule\b", text, flags=re.S | re.M)
    if not modules or not primitives:
        print("ERROR the kit models hold no modules or primitives")
        sys.exit(2)

    with open(out_path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write("\n".join(primitives) + "\n")
        for flavour in FLAVOURS:
            for module in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module) + "\n")
        out.write(empty.read_text())
    print(f"{len(modules)} cell models in {len(FLAVOURS)} flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
