"""Time of each stage of a whole run, from its make output with a time stamp on each line.

The output is written as
    make signoff 2>&1 | while IFS= read -r line; do printf '%s %s\n' "$(date +%H:%M:%S)" "$line"; done > run.log
and a stage starts at the line that names its log (build/asrc/logs/NAME.log), synthesis at its make
line, sign-off at the command's first verdict line and the own scripts at the make that runs them.
Usage: python3 flow/scripts/stage_times.py run.log
"""
import re,sys
lines=open(sys.argv[1],errors='replace').read().splitlines()
marks=[]
for l in lines:
    m=re.match(r'(\d\d):(\d\d):(\d\d) (.*)',l)
    if not m: continue
    t=int(m[1])*3600+int(m[2])*60+int(m[3]); rest=m[4]
    n=None
    mm=re.search(r'-log build/asrc/logs/(\S+)\.log',rest)
    if mm and not rest.startswith(' '): n=mm[1]
    elif rest.startswith('make -f flow/synth/synth.mk'): n='synth'
    elif re.match(r'(PASS|FAIL|N/A|ERROR)\s',rest) and not any(x[1]=='signoff run' for x in marks): n='signoff run'
    elif rest.startswith('cp build/asrc/8_final.gds'): n='views'
    elif re.match(r'make\[1\]: Entering',rest) and marks and marks[-1][1]=='signoff run': n='own scripts'
    if n and any(x[1]=='own scripts' for x in marks): n=None
    if n: marks.append((t,n))
    last=t
marks.append((last,'end'))
agg={}
order=[]
for (t,n),(t2,_) in zip(marks,marks[1:]):
    d=t2-t
    if d<0: d+=86400
    key=n
    if key not in agg: order.append(key); agg[key]=0
    agg[key]+=d
for k in order: print(f"{k:28s} {agg[k]//60:4d} min {agg[k]%60:02d} s")
tot=sum(agg.values()); print(f"{'total':28s} {tot//3600} h {tot%3600//60} min")
