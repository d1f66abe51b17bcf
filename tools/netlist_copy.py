import re
import sys

ports = set(sys.argv[1:])
text = sys.stdin.read()

# Taps and fill have no pins and no logic.
text = re.sub(r"^\s*\w+\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)

for port in ports:
    # A port buffer that drives the port goes with it.
    text = re.sub(r"^\s*\w+\s+\S+\s*\([^;]*\.\w+\(\s*%s\b[^;]*\);\n" % re.escape(port), "", text, flags=re.M)
    text = re.sub(r"^\s*assign\s+%s\b[^;]*;\n" % re.escape(port), "", text, flags=re.M)
    text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\n" % re.escape(port), "", text, flags=re.M)
    text = re.sub(r",\s*%s\b(?=\s*[,)])" % re.escape(port), "", text, count=1)
    text = re.sub(r"\(\s*%s\s*,\s*" % re.escape(port), "(", text, count=1)

sys.stdout.write(text)
