"""Write release 1.4's configuration without its untrue crossing entries for mem_up"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("output")
args = parser.parse_args()
text = open(args.config).read()

# Keep only the core's synchronized reset in the reset entry, the one source that goes on into a reset synchronizer
entry = re.search(r'from = \["u_core_reset_sync\.sync_q", "u_core_reset_mem_sync\.sync_q", "u_mem_reset_sync\.sync_q", '
                  r'"mem_stop_delay\[3\]"\]\nreason = [^\n]*\n', text)
if not entry:
    sys.exit("untrue_crossings: FAIL the reset entry of the synchronized resets is not in " + args.config)
text = text.replace(entry.group(0), 'from = ["u_core_reset_sync.sync_q"]\n'
                    'reason = "the core\'s synchronized reset, which enters only the APB bridge\'s synchronizer in pclk"\n')

# Drop stale as a synchronizer source and the memory side's delayed stop as its gate
for old, new in ((' "u_mem_issue.stale",', ""), ('gated_by = ["core_stop_delay[3]", "mem_stop_delay[3]"]',
                                                  'gated_by = ["core_stop_delay[3]"]')):
    if text.count(old) != 1:
        sys.exit(f"untrue_crossings: FAIL {old.strip()} is not in the synchronizer entry of {args.config}")
    text = text.replace(old, new)

open(args.output, "w").write(text)
print(f"untrue_crossings: {args.output} with u_core_reset_sync.sync_q alone as a reset source, and without u_mem_issue.stale "
      "and the gate mem_stop_delay[3]")
