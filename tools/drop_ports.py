#!/usr/bin/env python3

import re
import sys


def main():
    top, names = sys.argv[1], sys.argv[2:]
    text = sys.stdin.read()
    start = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\(", text)
    if not start:
        sys.exit(f"no module {top}")
    close = text.index(");", start.end())
    header = text[start.end():close]
    for name in names:
        header, count = re.subn(rf"(\s*,\s*)?\b{re.escape(name)}\b(\s*,)?", lambda match: "," if match[1] and match[2] else "", header, count=1)
        if not count:
            sys.exit(f"{top} has no port {name}")
    end = text.index("endmodule", close)
    body = text[close:end]
    for name in names:
        body = re.sub(rf"\boutput(\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?){re.escape(name)}\s*;", rf"wire\1{name};", body, count=1)
    sys.stdout.write(text[:start.end()] + header + body + text[end:])


if __name__ == "__main__":
    main()
