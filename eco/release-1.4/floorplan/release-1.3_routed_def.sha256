05dde1de79d1177a7d644906d212c1d53dad7103c40170768b96a68c185fdc8a  routed.def
