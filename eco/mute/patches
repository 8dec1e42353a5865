rtl.patch
model.patch
tb.patch
