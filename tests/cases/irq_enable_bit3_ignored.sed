# irq takes no notice of IRQ_ENABLE bit 3, so ERR_LOAD never raises it
s/^      irq <= |(err_flags & irq_enable);$/      irq <= |(err_flags[2:0] \& irq_enable[2:0]);/
