"""Hold buffers of a top database, by the first cell after each chain of them.

Usage: openroad -python -exit scripts/top_hold_account.py DATABASE.odb
Counts the instances named hold* (the resizer's hold buffers) and, walking
forward from each through any further hold buffers, the cell and pin that the
chain ends on: a register's SI or D pin by module, a partition pin, other logic
or a port. Run main4's tree database: 5,262 hold buffers, 4,481 ending on SI.
"""
import odb, sys, collections
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
blk = db.getChip().getBlock()
hold = set(i.getName() for i in blk.getInsts() if i.getName().startswith('hold'))
# walk forward from each hold buffer to the first non-hold sink
where = collections.Counter()
def sinks(inst):
    out = [it for it in inst.getITerms() if it.isOutputSignal()]
    res = []
    for o in out:
        net = o.getNet()
        if net is None: continue
        for it in net.getITerms():
            if it.isInputSignal(): res.append(it)
        for bt in net.getBTerms(): res.append(bt)
    return res
for inst in blk.getInsts():
    if inst.getName() not in hold: continue
    # only chain heads' last: count the buffers by their final sink
    stack = [inst]; seen = 0; final = None
    while stack:
        cur = stack.pop(); s = sinks(cur)
        nh = [x for x in s if isinstance(x, odb.dbITerm) and x.getInst().getName() in hold]
        if nh: stack.append(nh[0].getInst()); continue
        if s:
            x = s[0]
            if isinstance(x, odb.dbITerm):
                n = x.getInst().getName(); pin = x.getMTerm().getName()
                mod = n.split('/')[0] if '/' in n else ('u_qr' if n.startswith('u_qr') else 'top')
                kind = x.getInst().getMaster().getName()
                if 'DFF' in kind or 'SDF' in kind: final = (mod, 'reg.' + pin)
                elif n.startswith('u_qr_'): final = ('partition', pin.split('[')[0][:14])
                else: final = (mod, 'logic')
            else: final = ('port', x.getName()[:10])
        else: final = ('none', '')
    where[final] += 1
print("hold buffers", len(hold))
for k, v in where.most_common(25):
    print(v, k)
if not hold:
    sys.exit("top_hold_account: no hold buffers found")
