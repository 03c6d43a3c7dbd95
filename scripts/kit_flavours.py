#!/usr/bin/env python3
# ============================================================================
# kit_flavours.py  LVT and SLVT cell models built on RVT models
# ============================================================================

import re
import sys
from pathlib import Path

# The kit ships behavioural models of its RVT cells only. The LVT and SLVT cells
# have the same function, so each gets a module that instantiates its RVT cell,
# and the kit's files are read where they lie.

MODULE      = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def main():
    if len(sys.argv) < 3:
        print("usage: kit_flavours.py OUTPUT MODEL...")
        sys.exit(1)
    output = Path(sys.argv[1])
    lines  = []
    count  = 0
    for model in sys.argv[2:]:
        text = Path(model).read_text()
        for match in MODULE.finditer(text):
            name       = match.group(1)
            ports      = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            body       = text[match.end():text.index("endmodule", match.end())]
            directions = {}
            for declaration in DECLARATION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            missing = [port for port in ports if port not in directions]
            if missing:
                print(f"FAIL {model}: {name} declares no direction for {', '.join(missing)}")
                sys.exit(1)
            for flavour in ("L", "SL"):
                header = f" ({', '.join(ports)})" if ports else ""
                lines.append(f"module {name}_ASAP7_75t_{flavour}{header};")
                for port in ports:
                    lines.append(f"  {directions[port]} {port};")
                connections = ", ".join(f".{port}({port})" for port in ports)
                lines.append(f"  {name}_ASAP7_75t_R rvt ({connections});")
                lines.append("endmodule")
                count += 1
    if not count:
        print("FAIL no RVT cell models found")
        sys.exit(1)
    output.write_text("\n".join(lines) + "\n")
    print(f"kit_flavours: {count} modules written to {output}")


if __name__ == "__main__":
    main()
